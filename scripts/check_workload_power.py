#!/usr/bin/env python3
# Partition workload power against the part's target

import argparse
import re
import sys

from check_ir import Missing, figure, load_report, pending_keys

# Targets by core period: 35% below each part's release 1.1 workload power (46.53 and 49.67 mW)
TARGETS_MW = {8.0: 30.2, 7.5: 32.3}
RELEASE_1_1_MW = {8.0: 46.53, 7.5: 49.67}
KEY = "check.rosario_quad.workload_power_mw"


def read_report(path, level):
    report = load_report(path, level)
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise Missing(f"{path}: the power check says {power.get('status')}")
    for note in power.get("notes", []):
        window = re.search(r"activity is counted from (\S+) to (\S+) ns", str(note))
        if window:
            return report["figures"], (float(window.group(1)), float(window.group(2)))
    raise Missing(f"{path} gives no activity window in its power notes")


def main():
    parser = argparse.ArgumentParser(description="Judge the partition's workload power against the part's target.")
    parser.add_argument("--quad-workload", required=True, help="partition report on the workload run")
    parser.add_argument("--quad-bist", required=True, help="partition report on the BIST run")
    parser.add_argument("--top-workload", required=True, help="top report on the workload run")
    parser.add_argument("--top-bist", required=True, help="top report on the BIST run")
    parser.add_argument("--period", type=float, required=True, help="core clock period of the part, ns")
    parser.add_argument("--pending", default="signoff/pending", help="list of excused misses")
    arguments = parser.parse_args()

    # Read the four runs
    period = arguments.period
    try:
        if period not in TARGETS_MW:
            raise Missing(f"no workload target for a {period:g} ns period")
        runs = {}
        for level, run, path in (("rosario_quad", "workload", arguments.quad_workload), ("rosario_quad", "bist", arguments.quad_bist),
                                 ("rosario_bie", "workload", arguments.top_workload), ("rosario_bie", "bist", arguments.top_bist)):
            figures, window = read_report(path, level)
            runs[level, run] = (figure(figures, "power_mw", path), window)
            print(f"check:   {level} {run}: {runs[level, run][0]:.2f} mW over {window[0]:.0f} to {window[1]:.0f} ns ({path})")
        for level in ("rosario_quad", "rosario_bie"):
            if runs[level, "workload"][1] == runs[level, "bist"][1]:
                raise Missing(f"{level} has the same activity window for the workload and BIST")
    except Missing as error:
        print(f"check: {error}")
        print("check: workload power FAILED")
        return 1

    # Show which run sets each level's larger power
    for level in ("rosario_quad", "rosario_bie"):
        larger = max(("workload", "bist"), key=lambda run: runs[level, run][0])
        print(f"check:   {level} draws more in the {larger} run")

    # Judge the partition's workload power
    workload_mw = runs["rosario_quad", "workload"][0]
    target = TARGETS_MW[period]
    saving = round(100.0 * (1.0 - workload_mw / RELEASE_1_1_MW[period]), 1) + 0.0
    line = f"check: workload_power_mw {workload_mw:<12.2f}"
    limit = f"at most {target} mW, {saving:.1f}% below release 1.1's {RELEASE_1_1_MW[period]} mW"
    if workload_mw <= target:
        print(f"{line} ok ({limit})")
    elif KEY in pending_keys(arguments.pending):
        print(f"{line} pending ({limit})")
    else:
        print(f"{line} MISS ({limit})")
        print("check: workload power FAILED")
        return 1
    print("check: workload power passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
