#!/usr/bin/env python3
# Clock arrival window from the flat timing's sink lists

import re
import sys

LINE = re.compile(r"^(\S+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+)$")
BANK_PIN = re.compile(r"/A_CLK$")


def window(rows):
    early = min(row[0] for row in rows)
    late = max(row[1] for row in rows)
    means = [(row[0] + row[1]) / 2.0 for row in rows]
    return early, late, min(means), max(means)


def read_sinks(path, clock):
    rows = {"registers": [], "banks": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}:{number}: can't read '{line.rstrip()}'")
            name, early, late, pin = match.groups()
            if name != clock:
                continue
            kind = "banks" if BANK_PIN.search(pin) else "registers"
            rows[kind].append((float(early), float(late)))
    for kind, found in rows.items():
        if not found:
            raise ValueError(f"{path}: no {kind} on {clock}")
    return rows


def main():
    if len(sys.argv) < 3:
        print("clock_window: usage: clock_window.py CLOCK CLOCKS.TXT...")
        return 1
    clock = sys.argv[1]
    print(f"{'sinks':<44} {'kind':<10} {'count':>6} {'early':>7} {'late':>7} {'mean lo':>7} {'mean hi':>7}")
    for path in sys.argv[2:]:
        try:
            rows = read_sinks(path, clock)
        except (OSError, ValueError) as error:
            print(f"clock_window: {error}")
            print("clock_window: failed")
            return 1
        for kind in ("registers", "banks", "all"):
            found = rows["registers"] + rows["banks"] if kind == "all" else rows[kind]
            early, late, low, high = window(found)
            print(f"{path:<44} {kind:<10} {len(found):>6} {early:7.3f} {late:7.3f} {low:7.3f} {high:7.3f}")
    print("clock_window: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
