"""Verdict of the kit's fill rules on the filled copy

    python3 scripts/fill_rules_report.py TABLES_DIR EXTRA_DIR

TABLES_DIR holds the kit's DRC run of its fill tables on the filled copy, EXTRA_DIR its whole deck on the copy that
keeps only the fill layers and TRANS (make check-fill-rules). Reads each run's log and its report, prints the
number of rules run and the markers of each rule with any, and the fill rules that ran. Exits 1 on any marker, on a
run that did not finish, or on a report missing, unreadable or without a fill rule.
"""

import glob
import os
import re
import sys
from xml.etree import ElementTree

FILL_RULE = re.compile(r"^(M[1-5]Fil|AFil|GFil|TM[12]Fil)\.")
# Rules that each run must hold: distance to metal and largest width in the tables, and the extra rules' width,
# spacing and distance to TRANS in the whole deck
REQUIRED = ([f"M{n}Fil.{rule}" for n in range(1, 6) for rule in ("a2", "c")],
            [f"M{n}Fil.{rule}" for n in range(1, 6) for rule in ("a1", "b", "d")])


def fail(message):
    print(f"fill_rules: {message}")
    sys.exit(1)


def read_run(folder):
    """Rules and their marker counts from a run folder's merged report."""
    logs = glob.glob(os.path.join(folder, "run.log"))
    if not logs:
        fail(f"{folder} has no run.log")
    with open(logs[0], errors="replace") as log:
        text = log.read()
    if "Total DRC Run time" not in text:
        fail(f"the run in {folder} did not finish (no run time in its log)")
    # A run of named tables writes one report; a whole run merges its decks' reports into one named _full
    reports = glob.glob(os.path.join(folder, "*.lyrdb"))
    if len(reports) > 1:
        reports = [path for path in reports if path.endswith("_full.lyrdb")]
    if len(reports) != 1:
        fail(f"{folder} holds {len(reports)} merged reports, not one")
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {reports[0]}: {error}")
    rules = {category.findtext("name"): 0 for category in root.iter("category")}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        rules[rule] = rules.get(rule, 0) + 1
    return rules


markers = 0
for required, (label, folder) in zip(REQUIRED, (("fill tables on the filled copy", sys.argv[1] if len(sys.argv) == 3 else ""),
                      ("whole deck on the fill layers", sys.argv[2] if len(sys.argv) == 3 else ""))):
    if not folder:
        fail("usage: fill_rules_report.py TABLES_DIR EXTRA_DIR")
    rules = read_run(folder)
    fill_rules = sorted(name for name in rules if FILL_RULE.match(name or ""))
    if not fill_rules:
        fail(f"the {label} ran no fill rule")
    missing = [name for name in required if name not in rules]
    if missing:
        fail(f"the {label} lacks the rules {', '.join(missing)}")
    failing = {name: count for name, count in rules.items() if count}
    print(f"fill_rules: {label}: {len(rules)} rules, {len(fill_rules)} of them on fill "
          f"({', '.join(fill_rules[:6])}{', ...' if len(fill_rules) > 6 else ''}), {sum(failing.values())} markers")
    for name, count in sorted(failing.items()):
        print(f"fill_rules:   {name}: {count} markers")
    markers += sum(failing.values())
if markers:
    fail(f"{markers} markers of the kit's rules on the fill")
print("fill_rules: the kit's fill rules pass on the filled copy")
