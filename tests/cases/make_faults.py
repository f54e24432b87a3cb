#!/usr/bin/env python3
"""Faulty copies for the scan and reset checks."""

import argparse
import pathlib
import re
import shutil
import sys

SCAN_FLOP = re.compile(r"^ sg13g2_sdfrbpq?_\d+ (\\\S+ |\S+) ?\(", re.M)
TEST_MODE = "\\u_control.u_tap.test_mode "


def progress(message):
    print(f"make_faults: {message}", flush=True)


def statement_at(text, start):
    end = text.index(");", start) + 2
    return start, end


def rewire(text, instance_number, pin, value):
    """Connect one pin of the Nth scan flop in file order to a constant."""
    matches = list(SCAN_FLOP.finditer(text))
    if len(matches) <= instance_number:
        sys.exit(f"make_faults: only {len(matches)} scan flops, no number {instance_number}")
    match = matches[instance_number]
    start, end = statement_at(text, match.start())
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"make_faults: {match.group(1).strip()} has no pin {pin}")
    progress(f"{match.group(1).strip()}: {pin} tied to {value}")
    return text[:start] + statement + text[end:]


def swap_listed(lines, first, second):
    """Exchange the elements of two flop lines of the chain list, each keeping its position."""
    for number in (first, second):
        if lines[number].split()[1:2] != ["flop"]:
            sys.exit(f"make_faults: line {number + 1} of the chain list is no flop")
    position_first, rest_first = lines[first].split(" ", 1)
    position_second, rest_second = lines[second].split(" ", 1)
    lines[first] = f"{position_first} {rest_second}"
    lines[second] = f"{position_second} {rest_first}"
    progress(f"chain list: {rest_first.split()[-1]} at {position_first} and {rest_second.split()[-1]} at {position_second} "
             f"swapped")
    return lines


def flop_lines(lines, chain):
    """Give the line numbers of one chain's flops in the chain list."""
    found = []
    current = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["chain"]:
            current = fields[1]
        elif fields[:1] == ["end"]:
            current = None
        elif current == str(chain) and fields[1:2] == ["flop"]:
            found.append(number)
    if not found:
        sys.exit(f"make_faults: the chain list has no flops on chain {chain}")
    return found


def rtl_copy(source, target, file_name, old, new):
    """Copy the RTL and change one passage of one top-level file."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = target / "top" / file_name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"make_faults: {path} no longer holds the passage to change")
    path.write_text(text.replace(old, new))
    progress(f"RTL copy with {file_name} changed in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--chain-list", help="the scan chain list, by default the one in the build folder")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    build = pathlib.Path(options.build)
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    partition = (build / "rosario_quad" / "final.v").read_text()
    top = (build / "rosario_bie" / "final.v").read_text()
    chain_list = pathlib.Path(options.chain_list or build / "rosario_bie" / "views" / "rosario_bie_scan_chains.txt")
    listed = chain_list.read_text().splitlines()

    # Cut one chain inside the partition
    (out / "quad_cut.v").write_text(rewire(partition, 1000, "SCD", "1'b0"))

    # Hold one partition flop out of shift
    (out / "quad_scan_enable.v").write_text(rewire(partition, 2000, "SCE", "1'b0"))

    # Drop the test-mode bypass of every reset synchronizer
    # The TAP's own capture of test mode loses it too, so SCAN_MODE also reads back 0.
    pattern = re.compile(r"\.(?!Q\()(\w+)\(" + re.escape(TEST_MODE) + r"\)")
    faulty, count = pattern.subn(r".\1(1'b0)", top)
    if count == 0:
        sys.exit("make_faults: the top has no load of the test-mode register")
    progress(f"rosario_bie: {count} loads of test mode tied low")
    (out / "top_no_bypass.v").write_text(faulty)

    # Take the reset off the result queue's valid register, in the netlist and in the RTL
    match = re.search(r"^ sg13g2_\w+ \\u_result_queue\.res_valid\$\S* +\(", top, re.M)
    if not match:
        sys.exit("make_faults: no res_valid register in the top")
    start, end = statement_at(top, match.start())
    statement, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", top[start:end])
    if count != 1:
        sys.exit("make_faults: the res_valid register has no reset pin")
    (out / "top_res_valid.v").write_text(top[:start] + statement + top[end:])
    progress("rosario_bie: reset of u_result_queue.res_valid tied off")

    # Swap two neighbouring flops in the middle of chain 2 in the chain list
    flops = flop_lines(listed, 2)
    middle = len(flops) // 2
    swapped = swap_listed(list(listed), flops[middle], flops[middle + 1])
    (out / "chains_swapped.txt").write_text("\n".join(swapped) + "\n")

    # Swap the flops at one position of chains 5 and 6, which only the loads of the chain number tell apart
    fifth = flop_lines(listed, 5)
    sixth = flop_lines(listed, 6)
    position = min(len(fifth), len(sixth)) // 3
    crossed = swap_listed(list(listed), fifth[position], sixth[position])
    (out / "chains_crossed.txt").write_text("\n".join(crossed) + "\n")

    rtl_copy(options.rtl, out / "rtl_res_valid", "rosario_bie_result_queue.sv",
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n"
             "      res_valid <= 1'b0;\n"
             "    end else if (load_output) begin\n",
             "  always_ff @(posedge clk) begin\n"
             "    if (load_output) begin\n")

    # Reset pix_ready high in the RTL
    rtl_copy(options.rtl, out / "rtl_pix_ready", "rosario_bie_pixel_writer.sv",
             "      pix_ready <= 1'b0;\n",
             "      pix_ready <= 1'b1;\n")


if __name__ == "__main__":
    main()
