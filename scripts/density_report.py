"""The kit's density deck on the filled copy of the top, as a measurement for the chip.

    python3 scripts/density_report.py DENSITY.lyrdb COVERAGE.txt [--rst TABLE.rst] [--pending FILE]

DENSITY.lyrdb is the report of the kit's density deck run on the filled copy (the kit's run_drc.py --density_only),
COVERAGE.txt the coverage report of scripts/representative_fill.py on the same copy. Prints each global rule with its
limit, the die's figure (drawn and fill, from the coverage report, and the deck's own where it flags the rule) and,
for a global minimum that is missed, the shortfall in um2 for the chip to make up. Window rules (800 um windows
stepped by 400 um) and every other rule of the deck must have no marker. Exits 1 when a window rule fails, when the
deck's report or the coverage report can't be read, or when the deck's figure and the coverage differ by over 0.5%.
A window rule whose key, density:rosario_bie:RULE, matches a row of the pending list (signoff/pending by default)
is printed as pending and does not fail the check.
"""

import argparse
import fnmatch
import re
import sys

# Global rules: name, layer in the coverage report, limit in %, min or max
GLOBAL = [
    ("AFil.g", "Activ", 35.0, "min"), ("AFil.g1", "Activ", 55.0, "max"), ("GFil.g", "GatPoly", 15.0, "min"),
] + [(f"M{n}.j", f"Metal{n}", 35.0, "min") for n in range(1, 6)] \
  + [(f"M{n}.k", f"Metal{n}", 60.0, "max") for n in range(1, 6)] \
  + [("TM1.c", "TopMetal1", 25.0, "min"), ("TM1.d", "TopMetal1", 70.0, "max"),
     ("TM2.c", "TopMetal2", 25.0, "min"), ("TM2.d", "TopMetal2", 70.0, "max")]
WINDOW = ["AFil.g2", "AFil.g3"] + [f"M{n}Fil.h" for n in range(1, 6)] + [f"M{n}Fil.k" for n in range(1, 6)]


def fail(message):
    print(f"density_report: {message}")
    sys.exit(1)


def read_coverage(path):
    figures = {}
    die = None
    with open(path) as text:
        for line in text:
            match = re.search(r"die ([\d.]+) x ([\d.]+) um", line)
            if match:
                die = float(match.group(1)) * float(match.group(2))
            match = re.match(r"^(\w+)\s+drawn\s+([\d.]+)%\s+fill\s+([\d.]+)%", line)
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if die is None or len(figures) < 9:
        fail(f"can't read the die and nine layers from {path}")
    return die, figures


def read_markers(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"can't read {path}")
    if "<report-database>" not in text:
        fail(f"{path} is not a marker database")
    markers = {}
    for item in re.findall(r"<item>.*?</item>", text, re.S):
        match = re.search(r"<category>'?([^<']+)'?</category>", item)
        if not match:
            fail(f"an item of {path} has no category")
        rule = match.group(1)
        ratio = re.search(r"ratio_percent : ([\d.]+)", item)
        markers.setdefault(rule, []).append(float(ratio.group(1)) if ratio else None)
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lyrdb")
    parser.add_argument("coverage")
    parser.add_argument("--rst")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending = []
    try:
        with open(args.pending) as text:
            for line in text:
                match = re.match(r"^\s*([^#\s]\S*)", line)
                if match:
                    pending.append(match.group(1))
    except OSError:
        fail(f"can't read the pending list {args.pending}")
    die, figures = read_coverage(args.coverage)
    markers = read_markers(args.lyrdb)
    rows = []
    problems = []
    for rule, layer, limit, side in GLOBAL:
        drawn, fill = figures[layer]
        figure = drawn + fill
        flagged = rule in markers
        deck = markers[rule][0] if flagged else None
        if deck is not None and abs(deck - figure) > 0.5:
            problems.append(f"{rule}: the deck reads {deck:.2f}% and the coverage {figure:.2f}%")
        met = figure >= limit if side == "min" else figure <= limit
        if flagged == met:
            problems.append(f"{rule}: the deck {'flags' if flagged else 'passes'} it at {figure:.2f}% against "
                            f"{side} {limit}%")
        shortfall = (limit - figure) / 100 * die if side == "min" and not met else 0.0
        rows.append((rule, layer, f"{side} {limit:.0f}%", f"{drawn:.2f}%", f"{fill:.2f}%", f"{figure:.2f}%",
                     "met" if met else "missed", f"{shortfall:,.0f}" if shortfall else "-"))
    window_failures = []
    excused = []
    for rule in WINDOW:
        count = len(markers.get(rule, []))
        key = f"density:rosario_bie:{rule}"
        waived = count and any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)
        verdict = "passed" if count == 0 else f"{count} windows fail" + (", pending" if waived else "")
        rows.append((rule, "800 um windows", "", "", "", "", verdict, "-"))
        if count and waived:
            excused.append(f"{rule}: {count} windows")
        elif count:
            window_failures.append(f"{rule}: {count} windows")
    others = sorted(set(markers) - set(WINDOW) - {rule for rule, *_ in GLOBAL})
    for rule in others:
        window_failures.append(f"{rule}: {len(markers[rule])} markers")
    header = ("Rule", "Layer", "Limit", "Drawn", "Fill", "Figure", "Verdict", "Shortfall (um2)")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(f"density_report: die {die:,.0f} um2")
    if args.rst:
        rule = " ".join("=" * width for width in widths)
        with open(args.rst, "w") as output:
            output.write(rule + "\n")
            output.write(" ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip() + "\n")
            output.write(rule + "\n")
            for row in rows:
                output.write(" ".join(str(v if v != "" else "..").ljust(w) for v, w in zip(row, widths)).rstrip()
                             + "\n")
            output.write(rule + "\n")
    for problem in problems:
        print(f"density_report: {problem}")
    if problems:
        fail("the deck's verdicts and the coverage disagree")
    if window_failures:
        fail("window rules fail: " + "; ".join(window_failures))
    if excused:
        print("density_report: open, window rules pending: " + "; ".join(excused))
    else:
        print("density_report: every window rule passes; global figures above are a measurement for the chip")


if __name__ == "__main__":
    main()
