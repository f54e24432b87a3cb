#!/usr/bin/env python3
# IR drop sum over the levels

import argparse
import json
import math
import os
import sys

LIMIT_PCT = 2.0
MARGIN = 1.25
LEVELS = ("rosario_quad", "rosario_bie")
SUM_KEY = "check.rosario_bie.ir_drop_sum_pct"


class Missing(Exception):
    pass


def say(name, value, verdict, limit):
    print(f"check: {name:<34} {value:<14} {verdict} ({limit})")


def pending_keys(path):
    try:
        with open(path) as stream:
            return {line.split()[0] for line in stream if line.strip()}
    except OSError:
        return set()


# Take the limit, or a tighter one from CHECK_LIMITS
# CHECK_LIMITS holds pairs such as ir_drop_sum_pct=1.0, and can only tighten, so that a miss can be shown on good reports.
def sum_limit():
    for pair in os.environ.get("CHECK_LIMITS", "").split():
        key, _, value = pair.partition("=")
        try:
            tighter = float(value)
        except ValueError:
            continue
        if key == "ir_drop_sum_pct" and tighter < LIMIT_PCT:
            print(f"check: ir_drop_sum_pct limit tightened from {LIMIT_PCT} to {tighter}")
            return tighter
    return LIMIT_PCT


def load_report(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"can't read {path} ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise Missing(f"{path} holds no figures")
    if report.get("top") != level:
        raise Missing(f"{path} is a report on {report.get('top')}, not on {level}")
    return report


def read_figures(path, level):
    report = load_report(path, level)
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status not in (None, "pass"):
            print(f"check:   {path}: the {check} check says {status}")

    # A top run made without the partition's whole run on the same GDS counts no partition current in the top's grid
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        if "rosario_quad" in str(note) and "only what Liberty" in str(note):
            raise Missing(f"{path} leaves out the partitions' power (run the partition's whole sign-off on this GDS first)")
    return report["figures"]


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise Missing(f"{path} has no figure {name}")
    return float(value)


# Scale one level's drop to 1.25 times its larger power
# Static drop is linear in current, so each report's drop is scaled from its own power. Where both runs were analysed, the
# larger result is kept, because BIST draws its current at the banks and can set a worse drop than the workload scaled up.
def level_drop(level, workload_path, bist_path):
    if os.path.exists(workload_path) and os.path.exists(bist_path) and os.path.samefile(workload_path, bist_path):
        raise Missing(f"{level} has the same report for the workload and BIST")
    runs = []
    for kind, path in (("workload", workload_path), ("BIST", bist_path)):
        figures = read_figures(path, level)
        runs.append((kind, path, figures, figure(figures, "power_mw", path)))
    if any(power_mw == 0 for *_, power_mw in runs):
        raise Missing(f"{level} has a run at 0 mW")
    peak_mw = max(power_mw for *_, power_mw in runs)
    print(f"check:   {level} power {runs[0][3]:.2f} mW in the workload, {runs[1][3]:.2f} mW in BIST")

    drops = []
    supplies = []
    for kind, path, figures, power_mw in runs:
        if "ir_drop_pct" not in figures and "ir_drop_mv" not in figures:
            continue
        drop_pct = figure(figures, "ir_drop_pct", path)
        drop_mv = figure(figures, "ir_drop_mv", path)
        scale = MARGIN * peak_mw / power_mw
        print(f"check:   {level} drop {drop_pct:.3f}% ({drop_mv:.2f} mV) at {kind} power, {drop_pct * scale:.3f}% scaled by {scale:.3f}")
        drops.append((drop_pct * scale, drop_mv * scale))
        if drop_pct > 0:
            supplies.append(drop_mv / drop_pct / 10.0)
    if not drops:
        raise Missing(f"neither report of {level} has the figure ir_drop_pct")
    return max(drops), supplies


def main():
    parser = argparse.ArgumentParser(description="Sum the scaled static IR drop of the partition and the top.")
    parser.add_argument("--quad-workload", required=True, help="partition report on the workload run")
    parser.add_argument("--quad-bist", required=True, help="partition report on the BIST run")
    parser.add_argument("--top-workload", required=True, help="top report on the workload run")
    parser.add_argument("--top-bist", required=True, help="top report on the BIST run")
    parser.add_argument("--pending", default="signoff/pending", help="list of excused misses")
    arguments = parser.parse_args()

    # Read and scale both levels
    paths = {"rosario_quad": (arguments.quad_workload, arguments.quad_bist), "rosario_bie": (arguments.top_workload, arguments.top_bist)}
    total_pct = 0.0
    total_mv = 0.0
    supplies = []
    try:
        for level in LEVELS:
            (drop_pct, drop_mv), level_supplies = level_drop(level, *paths[level])
            print(f"check:   {level} scaled drop {drop_pct:.3f}% ({drop_mv:.2f} mV)")
            total_pct += drop_pct
            total_mv += drop_mv
            supplies += level_supplies
    except Missing as error:
        print(f"check: {error}")
        print("check: ir drop sum FAILED")
        return 1

    # Percentages add only at one supply
    if supplies and max(supplies) > 1.01 * min(supplies):
        print(f"check: the reports were analysed at supplies from {min(supplies):.3f} V to {max(supplies):.3f} V")
        print("check: ir drop sum FAILED")
        return 1

    # Judge the sum
    limit = sum_limit()
    value = f"{total_pct:.3f}"
    if total_pct <= limit:
        say("ir_drop_sum_pct", value, "ok", f"at most {limit}, {total_mv:.2f} mV")
    elif SUM_KEY in pending_keys(arguments.pending):
        say("ir_drop_sum_pct", value, "pending", f"at most {limit}, {total_mv:.2f} mV")
    else:
        say("ir_drop_sum_pct", value, "MISS", f"at most {limit}, {total_mv:.2f} mV")
        print("check: ir drop sum FAILED")
        return 1
    print("check: ir drop sum passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
