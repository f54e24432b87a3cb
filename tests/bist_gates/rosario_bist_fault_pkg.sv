// Bank fault list

package rosario_bist_fault_pkg;

  // One entry of +bist_fault, NAME:BIT:VALUE or NAME alone for bit 0 stuck at 1
  typedef struct {
    string name;
    int    bit_index;
    logic  value;
    bit    valid;
  } fault_t;

  // Filled in by every instance of the fault bank model
  int    banks;
  int    parse_errors;
  int    name_hits [string];
  int    reads [string];
  int    writes [string];
  string fault_of [string];

  function automatic fault_t parse_item(string item);
    fault_t fault;
    int colons [$];
    int number;

    fault.valid = 1'b1;
    fault.bit_index = 0;
    fault.value = 1'b1;
    for (int i = 0; i < item.len(); i++) begin
      if (item[i] == ":") begin
        colons.push_back(i);
      end
    end
    if (colons.size() == 0) begin
      fault.name = item;
    end else if (colons.size() == 2) begin
      fault.name = item.substr(0, colons[0] - 1);
      number = item.substr(colons[0] + 1, colons[1] - 1).atoi();
      fault.bit_index = number;
      fault.value = item.substr(colons[1] + 1, item.len() - 1) == "1";
      if (number < 0 || number > 63 || item.substr(colons[0] + 1, colons[1] - 1) != $sformatf("%0d", number)) begin
        fault.valid = 1'b0;
      end
      if (item.substr(colons[1] + 1, item.len() - 1) != "0" && item.substr(colons[1] + 1, item.len() - 1) != "1") begin
        fault.valid = 1'b0;
      end
    end else begin
      fault.valid = 1'b0;
    end
    if (fault.name.len() == 0) begin
      fault.valid = 1'b0;
    end
    return fault;
  endfunction

  // Split +bist_fault at its commas
  function automatic void fault_list(output fault_t faults [$]);
    string text;
    int start;

    faults.delete();
    if (!$value$plusargs("bist_fault=%s", text)) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) begin
          faults.push_back(parse_item(text.substr(start, i - 1)));
        end
        start = i + 1;
      end
    end
  endfunction

  // Drop escapes and blanks from a path
  function automatic string plain_path(string path);
    string result;

    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Match whole path components, so that u_bank1 never matches u_bank10
  function automatic bit name_matches(string path, string name);
    string padded_path;
    string padded_name;

    padded_path = {".", path, "."};
    padded_name = {".", name, "."};
    for (int i = 0; i + padded_name.len() <= padded_path.len(); i++) begin
      if (padded_path.substr(i, i + padded_name.len() - 1) == padded_name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
