#!/usr/bin/env python3
# Current per supply tap from a static IR run

import csv
import json
import re
import sys

MARGIN = 1.25


def lef_taps(path, net):
    text = open(path).read()
    pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\s*$", text, re.S | re.M)
    if not pin:
        raise ValueError(f"{path} has no pin {net}")
    taps = []
    for port in re.findall(r"PORT(.*?)END", pin.group(1), re.S):
        boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", port)]
        layers = set(re.findall(r"LAYER (\S+)", port))
        taps.append((layers, boxes))
    if not taps:
        raise ValueError(f"{path} gives {net} no port")
    return taps


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    if len(sys.argv) != 4:
        print("tap_currents: usage: tap_currents.py LEF RUN_FOLDER OTHER_RUN_FOLDER")
        return 1
    lef, run, other = sys.argv[1:]
    folder = f"{run}/ir"
    try:
        power_mw = float(json.load(open(f"{run}/report.json"))["figures"]["power_mw"])
        other_mw = float(json.load(open(f"{other}/report.json"))["figures"]["power_mw"])
        peak_mw = max(power_mw, other_mw)
        scale = MARGIN * peak_mw / power_mw
        print(f"tap_currents: run at {power_mw:.2f} mW, scaled by {scale:.3f} to 1.25 x {peak_mw:.2f} mW")
        for net in ("VDD", "VSS"):
            volts = float(re.search(r'set ::so::volts "([^"]+)"', open(f"{folder}/{net}.tcl").read()).group(1))
            taps = lef_taps(lef, net)
            amps = [0.0] * len(taps)
            rows = 0
            with open(f"{folder}/{net}.current.csv") as stream:
                for row in csv.DictReader(stream):
                    rows += 1
                    ends = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                            (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
                    current = abs(float(row["Current"]))
                    for index, (layers, boxes) in enumerate(taps):
                        hits = [layer in layers and any(inside(x, y, box) for box in boxes) for layer, x, y in ends]
                        if hits[0] != hits[1]:
                            amps[index] += current
            if not rows:
                raise ValueError(f"{folder}/{net}.current.csv holds no segment")
            expected = power_mw / 1000.0 / volts
            total = sum(amps)
            for (layers, boxes), current in zip(taps, amps):
                edge = "south" if boxes[0][1] == 0 else "north"
                print(f"tap_currents: {net} {edge} x {min(b[0] for b in boxes):8.2f} to {max(b[2] for b in boxes):8.2f}, "
                      f"{len(boxes)} shapes: {1000 * current:6.1f} mA in the run, {1000 * current * scale:6.1f} mA scaled")
            print(f"tap_currents: {net} taps carry {1000 * total:.1f} mA against {1000 * expected:.1f} mA from "
                  f"{power_mw:.2f} mW at {volts} V; scaled {1000 * total * scale:.1f} mA, {1000 * total * scale / len(taps):.1f} mA a tap on average")
            if abs(total - expected) > 0.05 * expected:
                raise ValueError(f"{net}: the taps' current differs from the run's power by more than 5%")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"tap_currents: {error}")
        print("tap_currents: failed")
        return 1
    print("tap_currents: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
