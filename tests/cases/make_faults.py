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
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    build = pathlib.Path(options.build)
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    partition = (build / "rosario_quad" / "final.v").read_text()
    top = (build / "rosario_bie" / "final.v").read_text()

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
