"""Share of the cell area that the hold repairs added, from a level's final DEF.

    python3 scripts/hold_cells.py LEVEL FINAL.def CELLS.lef [--limit PCT]

Hold cells are the instances that the hold repairs name hold<N>. Cell area counts every instance but the filler
cells (CORE_SPACER) and the banks and partitions (BLOCK), as the flow's own figures do. Prints the count, area and
share, and exits 1 when the share reaches the limit (2% by default) or a file can't be read.
"""

import argparse
import re
import sys


def fail(message):
    print(f"hold_cells: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("deffile")
    parser.add_argument("leffile")
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()
    try:
        lef = open(args.leffile).read()
        text = open(args.deffile).read()
    except OSError as error:
        fail(str(error))
    sizes = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", lef, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)", body)
        if size:
            sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "CORE")
        spacer = re.search(r"CLASS CORE SPACER", body)
        if spacer:
            sizes[name] = (sizes[name][0], "SPACER")
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{args.deffile} has no COMPONENTS section")
    total = 0.0
    hold = 0.0
    count = 0
    unknown = set()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M):
        if master not in sizes:
            unknown.add(master)
            continue
        area, kind = sizes[master]
        if kind in ("SPACER", "BLOCK"):
            continue
        total += area
        if re.fullmatch(r"hold\d+", name):
            hold += area
            count += 1
    unknown -= {"RM_IHPSG13_1P_512x64_c2_bm_bist", "rosario_quad"}
    if unknown:
        fail(f"no size in {args.leffile} for {sorted(unknown)[:5]}")
    if total == 0:
        fail("found no cell area")
    share = 100.0 * hold / total
    verdict = "ok" if share < args.limit else "MISS"
    print(f"hold_cells: {args.level}: {count} hold cells, {hold:.0f} of {total:.0f} um2, {share:.2f}% "
          f"{verdict} (under {args.limit}%)")
    if verdict != "ok":
        sys.exit(1)


if __name__ == "__main__":
    main()
