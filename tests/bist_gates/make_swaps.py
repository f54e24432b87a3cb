#!/usr/bin/env python3
"""Faulty netlist copies for the BIST simulation."""

import argparse
import pathlib
import re
import sys

# Copy, level it replaces, runs that must fail on it
COPIES = [
    ("top_partitions_swapped.v", "top", "fault0 fault1 fault2 fault3 fault4"),
    ("quad_banks_swapped.v", "partition", "fault0 fault1 fault2 fault3 fault4"),
    ("top_tdo_open.v", "top", "clean"),
    ("quad_bank_no_read.v", "partition", "nofault"),
    ("top_partition_no_read.v", "top", "clean"),
]
MACRO = re.compile(r"^\s*RM_IHPSG13_1P_512x64_c2_bm_bist\s+(\\\S+|\S+)\s*\(", re.M)


def progress(message):
    print(f"make_swaps: {message}", flush=True)


def statement(text, pattern, what):
    """Span of the one instance statement that the pattern starts."""
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        sys.exit(f"make_swaps: {len(found)} statements of {what}")
    start = found[0].start()
    return start, text.index(");", start) + 2


def connection(text, start, end, pin):
    """Span of one pin's connection inside a statement, brackets included."""
    match = re.compile(rf"\.{pin}\(").search(text, start, end)
    if not match:
        sys.exit(f"make_swaps: no pin {pin} at offset {start}")
    depth = 0
    for index in range(match.end() - 1, end):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return match.end(), index
    sys.exit(f"make_swaps: pin {pin} at offset {start} does not close")


def swap_spans(text, first, second):
    if first[0] > second[0]:
        first, second = second, first
    return (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]] + text[first[0]:first[1]]
            + text[second[1]:])


def swap_partitions(top):
    """Give u_quad_se the fail bits of u_quad_sw and the other way round."""
    spans = []
    for name in ("u_quad_se", "u_quad_sw"):
        start, end = statement(top, rf"^\s*rosario_quad\s+{name}\s*\(", name)
        spans.append(connection(top, start, end, "bist_fail"))
    progress("rosario_bie: bist_fail of u_quad_se and u_quad_sw swapped")
    return swap_spans(top, spans[0], spans[1])


def swap_fail_outputs(quad):
    """Swap the drivers of the partition's fail outputs 0 and 1."""
    spans = []
    for bit in (0, 1):
        found = [match.span() for match in re.finditer(rf"\(bist_fail\[{bit}\]\)", quad)]
        if len(found) != 1:
            sys.exit(f"make_swaps: bist_fail[{bit}] has {len(found)} connections, expected its one driver")
        spans.append(found[0])
    progress("rosario_quad: drivers of bist_fail[0] and bist_fail[1] swapped")
    return swap_spans(quad, spans[0], spans[1])


def open_tdo(top):
    """Leave tap_tdo undriven by renaming its driver's output net."""
    found = list(re.finditer(r"\.(X|Q|Y)\(tap_tdo\)", top))
    if len(found) != 1:
        sys.exit(f"make_swaps: tap_tdo has {len(found)} drivers")
    progress("rosario_bie: tap_tdo left undriven")
    match = found[0]
    return top[:match.start()] + f".{match.group(1)}(tap_tdo_open)" + top[match.end():]


def stop_bank_reads(quad):
    """Tie the BIST read enable of the partition's third bank in file order low."""
    macros = list(MACRO.finditer(quad))
    if len(macros) < 3:
        sys.exit(f"make_swaps: the partition holds {len(macros)} banks")
    start = macros[2].start()
    end = quad.index(");", start) + 2
    inner = connection(quad, start, end, "A_BIST_REN")
    progress(f"rosario_quad: A_BIST_REN of {macros[2].group(1).strip()} tied low")
    return quad[:inner[0]] + "1'b0" + quad[inner[1]:]


def stop_partition_reads(top):
    """Tie bist_ren of u_quad_nw low at the top."""
    start, end = statement(top, r"^\s*rosario_quad\s+u_quad_nw\s*\(", "u_quad_nw")
    inner = connection(top, start, end, "bist_ren")
    progress("rosario_bie: bist_ren of u_quad_nw tied low")
    return top[:inner[0]] + "1'b0" + top[inner[1]:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--out")
    parser.add_argument("--list", action="store_true", help="print each copy with its level and runs")
    options = parser.parse_args()
    if options.list:
        for copy in COPIES:
            print(" ".join(copy))
        return
    if not (options.top_netlist and options.partition_netlist and options.out):
        sys.exit("make_swaps: give --top-netlist, --partition-netlist and --out")
    top = pathlib.Path(options.top_netlist).read_text()
    quad = pathlib.Path(options.partition_netlist).read_text()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    writers = {
        "top_partitions_swapped.v": lambda: swap_partitions(top),
        "quad_banks_swapped.v": lambda: swap_fail_outputs(quad),
        "top_tdo_open.v": lambda: open_tdo(top),
        "quad_bank_no_read.v": lambda: stop_bank_reads(quad),
        "top_partition_no_read.v": lambda: stop_partition_reads(top),
    }
    for name, _, _ in COPIES:
        text = writers[name]()
        if text == (top if name.startswith("top") else quad):
            sys.exit(f"make_swaps: {name} is unchanged")
        (out / name).write_text(text)
        progress(f"wrote {out / name}")


if __name__ == "__main__":
    main()
