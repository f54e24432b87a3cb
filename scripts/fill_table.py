"""Timing with the representative fill against timing without it, by path class, from scripts/fill_timing.sh's folder.

    python3 scripts/fill_table.py OUT [--rst TABLE.rst]

Reads, for each mode (func, shift, capture, bist) and corner (slow, fast), the level timing of the top and of every
partition copy and the flat timing, each without the fill, with the fill tied to ground, and with the fill on the clock
nets only, and the added capacitance at the slow corner. Prints a table by path class (clock, bank reads, spine
crossings, ports, scan, the rest, and all endpoints) of the worst setup and hold slack over the modes and corners:
setup without and with the fill, hold without the fill, with it grounded and with it on the clocks only. The hold
figure with the fill is the worse of the two. Prints the largest setup and hold loss of each level. Exits 1 when a
report is missing or can't be read, or when any setup or hold slack with the fill is below 0.
"""

import argparse
import glob
import os
import re
import sys

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["slow", "fast"]
COPIES = ["u_quad_sw", "u_quad_nw", "u_quad_ne", "u_quad_se"]
# Path classes of scripts/path_classes.tcl by the table's classes; scan is the whole of shift mode, so the paths in no
# class count with the rest in the other modes only
GROUPS = {
    "clock": {"clock_gates"},
    "bank reads": {"partition_bank_read", "reference_bank_read"},
    "spine crossings": {"spine_crossings", "spine_to_partitions", "spine_from_partitions"},
    "ports": {"input_ports", "output_ports"},
    "the rest": {"bank_inputs", "behind_capture", "coefficient_loop", "median", "bank_enables", "recovery_removal",
                 "apb_clk_to_clk", "clk_to_apb_clk", "tap_tck_to_clk", "clk_to_tap_tck", "unclassified"},
}
CAP_CLASS = {"clock": "clock", "bank reads": "bank_reads", "spine crossings": "spine", "ports": "ports",
             "scan": "scan", "the rest": "the_rest", "all endpoints": "all"}
BAND = 0.2
ROWS = ["clock", "bank reads", "spine crossings", "ports", "scan", "the rest", "all endpoints"]


def fail(message):
    print(f"fill_table: {message}")
    sys.exit(1)


def number(text):
    return None if text == "none" else float(text)


def read_log(path, flat):
    """{class: (setup, hold)} with 'all' for the whole; a partition's ports count as spine crossings."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    found = {}
    worst = {}
    with open(path) as log:
        for line in log:
            if flat:
                match = re.match(r"^flat: worst (setup|hold) (\S+) ", line)
                if match:
                    worst[match.group(1)] = float(match.group(2))
                match = re.match(r"^flat: class (\S+)\s+setup ([^\s;]+) hold ([^\s;]+)[;\s]", line)
            else:
                match = re.match(r"^timing\.\S+: worst (setup|hold) (\S+)$", line.strip())
                if match:
                    worst[match.group(1)] = float(match.group(2))
                    continue
                match = re.match(r"^timing\.\S+: class (\S+)\s+setup ([^\s;]+) hold ([^\s;]+)[;\s]", line)
            if match and not line.startswith("flat: worst"):
                found[match.group(1)] = (number(match.group(2)), number(match.group(3)))
    if set(worst) != {"setup", "hold"}:
        fail(f"{path} gives no worst setup and hold")
    if not found:
        fail(f"{path} gives no path class")
    if "unclassified" not in found:
        fail(f"{path} gives no worst path outside the classes")
    found["all"] = (worst["setup"], worst["hold"])
    return found


def read_endpoints(log_path, flat):
    """{endpoint: hold slack} under +0.5 ns, from the list that the timing session wrote beside its log."""
    folder, name = os.path.split(log_path[:-4])
    path = os.path.join(folder, f"netlists_{name}" if flat else name, "hold_endpoints.txt")
    if not os.path.isfile(path):
        fail(f"missing endpoint list {path}")
    ends = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 2:
                fail(f"can't read '{line.strip()}' in {path}")
            ends[fields[0]] = float(fields[1])
    return ends


def worse(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return min(a, b)


def table_of(paths, flat, partition):
    """{row: [setup, hold]} worst over the given logs (mode, path)."""
    rows = {row: [None, None] for row in ROWS}
    for mode, path in paths:
        classes = read_log(path, flat)
        for row in ROWS:
            if row == "all endpoints":
                names = {"all"}
            elif row == "scan":
                names = {"all"} if mode == "shift" else set()
            elif row == "spine crossings" and partition:
                names = {"input_ports", "output_ports"}
            elif row == "ports" and partition:
                names = set()
            elif row == "the rest" and mode == "shift":
                names = GROUPS[row] - {"unclassified"}
            else:
                names = GROUPS[row]
            for name in names:
                if name in classes:
                    setup, hold = classes[name]
                    rows[row][0] = worse(rows[row][0], setup)
                    rows[row][1] = worse(rows[row][1], hold)
    return rows


def read_caps(path):
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    caps = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 6 and fields[5].endswith("%") and fields[0] in CAP_CLASS.values():
                caps[fields[0]] = (float(fields[4]), fields[5])
    if "all" not in caps:
        fail(f"{path} gives no total")
    return caps


def fmt(value):
    return "n/a" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--rst")
    args = parser.parse_args()
    out = args.out
    levels = {
        "rosario_quad": ([(m, f"{out}/bare/levels/rosario_quad_{m}_{c}.log") for m in MODES for c in CORNERS],
                         [(m, f"{out}/levels/{copy}/rosario_quad_{m}_{c}.log") for copy in COPIES for m in MODES
                          for c in CORNERS],
                         [(m, f"{out}/clock_only/levels/{copy}/rosario_quad_{m}_{c}.log") for copy in COPIES
                          for m in MODES for c in CORNERS], False, True),
        "rosario_bie": ([(m, f"{out}/bare/levels/rosario_bie_{m}_{c}.log") for m in MODES for c in CORNERS],
                        [(m, f"{out}/levels/rosario_bie_{m}_{c}.log") for m in MODES for c in CORNERS],
                        [(m, f"{out}/clock_only/levels/rosario_bie_{m}_{c}.log") for m in MODES for c in CORNERS],
                        False, False),
        "flat": ([(m, f"{out}/bare/flat/{m}_{c}.log") for m in MODES for c in CORNERS],
                 [(m, f"{out}/flat/{m}_{c}.log") for m in MODES for c in CORNERS],
                 [(m, f"{out}/clock_only/flat/{m}_{c}.log") for m in MODES for c in CORNERS], True, False),
    }
    caps = {level: read_caps(f"{out}/caps/{level}_slow.txt") for level in ("rosario_quad", "rosario_bie")}
    negative = []
    losses = {}
    lines = []
    header = (f"{'level':13s} {'class':16s} {'setup bare':>10s} {'setup fill':>10s} {'hold bare':>9s} "
              f"{'hold fill':>9s} {'hold clocks':>11s} {'added C (slow)':>16s}")
    lines.append(header)
    rst = []
    for level, (bare_paths, fill_paths, clock_paths, flat, partition) in levels.items():
        bare = table_of(bare_paths, flat, partition)
        filled = table_of(fill_paths, flat, partition)
        clocks = table_of(clock_paths, flat, partition)
        # Setup and hold loss: the drop of each class's worst slack, and of each mode and corner's
        loss = [0.0, 0.0]
        for row in ROWS:
            for side, variants in ((0, (filled,)), (1, (filled, clocks))):
                for variant in variants:
                    if bare[row][side] is not None and variant[row][side] is not None:
                        loss[side] = max(loss[side], bare[row][side] - variant[row][side])
        for index, (mode, bare_path) in enumerate(bare_paths):
            bare_all = read_log(bare_path, flat)["all"]
            for start in range(0, len(fill_paths), len(bare_paths)):
                fill_all = read_log(fill_paths[start + index][1], flat)["all"]
                clock_all = read_log(clock_paths[start + index][1], flat)["all"]
                loss[0] = max(loss[0], bare_all[0] - fill_all[0])
                loss[1] = max(loss[1], bare_all[1] - fill_all[1], bare_all[1] - clock_all[1])
        # Endpoint by endpoint: the largest drop of hold slack at an endpoint whose slack without the fill is under
        # +0.2 ns (the band that the hold repair pads), and for information under +0.5 ns
        endpoint_loss = {BAND: (0.0, "none"), 0.5: (0.0, "none")}
        for index, (mode, bare_path) in enumerate(bare_paths):
            bare_ends = read_endpoints(bare_path, flat)
            for start in range(0, len(fill_paths), len(bare_paths)):
                for fill_path in (fill_paths[start + index][1], clock_paths[start + index][1]):
                    fill_ends = read_endpoints(fill_path, flat)
                    for name, before in bare_ends.items():
                        after = fill_ends.get(name, 0.5)
                        for band in endpoint_loss:
                            if before < band and before - after > endpoint_loss[band][0]:
                                where = os.path.relpath(fill_path, out)[:-4]
                                endpoint_loss[band] = (before - after, f"{name} ({where}, {before:+.3f} to {after:+.3f})")
        losses[level] = (loss, endpoint_loss)
        for mode, path in fill_paths:
            setup, hold = read_log(path, flat)["all"]
            if setup < 0 or hold < 0:
                negative.append(f"{path}: setup {setup:+.3f}, hold {hold:+.3f}")
        for mode, path in clock_paths:
            hold = read_log(path, flat)["all"][1]
            if hold < 0:
                negative.append(f"{path}: hold {hold:+.3f}")
        for row in ROWS:
            cap = ""
            if level in caps:
                added, share = caps[level].get(CAP_CLASS[row], (0.0, "0.00%"))
                cap = f"{added:.3f} pF {share}"
            elif level == "flat":
                cap = "both levels"
            lines.append(f"{level:13s} {row:16s} {fmt(bare[row][0]):>10s} {fmt(filled[row][0]):>10s} "
                         f"{fmt(bare[row][1]):>9s} {fmt(filled[row][1]):>9s} {fmt(clocks[row][1]):>11s} {cap:>16s}")
            rst.append((level, row, fmt(bare[row][0]), fmt(filled[row][0]), fmt(bare[row][1]), fmt(filled[row][1]),
                        fmt(clocks[row][1]), cap))
    for level, (loss, bands) in losses.items():
        lines.append(f"largest setup loss, {level}: worst slack {loss[0]:.3f} ns")
        lines.append(f"largest hold loss, {level}: worst slack {loss[1]:.3f} ns; at an endpoint under +{BAND} ns "
                     f"{bands[BAND][0]:.3f} ns, {bands[BAND][1]}; under +0.5 ns {bands[0.5][0]:.3f} ns, {bands[0.5][1]}")
    print("\n".join(lines))
    if args.rst:
        titles = ("Level", "Class", "Setup bare", "Setup fill", "Hold bare", "Hold fill", "Hold clocks", "Added C, slow")
        widths = [max(len(str(r[i])) for r in rst + [titles]) for i in range(len(titles))]
        rule = " ".join("=" * w for w in widths)
        with open(args.rst, "w") as output:
            output.write(rule + "\n")
            output.write(" ".join(h.ljust(w) for h, w in zip(titles, widths)).rstrip() + "\n")
            output.write(rule + "\n")
            for row in rst:
                output.write(" ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() + "\n")
            output.write(rule + "\n")
    if negative:
        for item in negative:
            print(f"fill_table: negative slack with the fill: {item}")
        sys.exit(1)
    print("fill_table: every setup and hold slack with the fill is at least 0")


if __name__ == "__main__":
    main()
