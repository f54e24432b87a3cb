#!/usr/bin/env python3
"""Tabulate the worst bank read paths of a timing report, before and after.

Reads the setup reports that scripts/path_classes.tcl writes for a bank read class (report_checks in the
full_clock_expanded format) and prints one reStructuredText table a report: the bank's data pin, the capture
register, the launch clock's arrival at the bank's clock pin, the bank's clock-to-output delay, the cells on the
data wire, the capture clock's arrival, and the slack.

  read_paths_table.py TITLE=REPORT [TITLE=REPORT ...]

Every path of a report must parse, and a report must hold at least one path: otherwise the script stops with exit 1.
"""
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


class ParseError(Exception):
    pass


def split_paths(text):
    """The report's paths, each as a list of lines from its Startpoint line on."""
    paths, current = [], None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = []
            paths.append(current)
        if current is not None:
            current.append(line)
    return paths


def parse_path(lines):
    """Figures of one bank read path."""
    endpoint = next((l.split(":", 1)[1].split()[0] for l in lines if l.startswith("Endpoint:")), None)
    slack_line = next((l for l in lines if l.strip().endswith(("slack (VIOLATED)", "slack (MET)"))), None)
    arrival_end = next((i for i, l in enumerate(lines) if l.strip().endswith("data arrival time")), None)
    if endpoint is None or slack_line is None or arrival_end is None:
        raise ParseError("a path without endpoint, slack or data arrival line")
    slack = float(slack_line.split()[0])
    rows = []
    for line in lines[:arrival_end]:
        m = ROW.match(line)
        if m:
            rows.append((float(m.group(1)), float(m.group(2)), m.group(4), m.group(5)))
    clock_pin = next((i for i, r in enumerate(rows) if r[2].endswith("/A_CLK")), None)
    if clock_pin is None or clock_pin + 1 >= len(rows) or "/A_DOUT[" not in rows[clock_pin + 1][2]:
        raise ParseError(f"path to {endpoint}: no bank clock pin followed by a data pin")
    launch = rows[clock_pin][1]
    dout = rows[clock_pin + 1]
    wire_cells = [r[3] for r in rows[clock_pin + 2:-1]]
    # The capture clock: the arrival at the endpoint register's clock pin, after the data arrival line
    register = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    capture = None
    period = None
    for line in lines[arrival_end + 1:]:
        if period is None and "clock" in line and "(rise edge)" in line:
            period = float(line.split()[0])
        m = ROW.match(line)
        if m and m.group(4).startswith(register + "/"):
            capture = float(m.group(2))
            break
    if capture is None or period is None:
        raise ParseError(f"path to {endpoint}: no capture clock arrival")
    return {
        "from": dout[2],
        "to": register,
        "launch": launch,
        "clock_to_output": dout[0],
        "wire": ", ".join(wire_cells) if wire_cells else "none",
        "capture": capture - period,
        "slack": slack,
    }


def table(title, rows):
    header = ["#", "From", "To", "Launch clock", "Clock to output", "Cells on the wire", "Capture clock", "Slack"]
    body = [[str(i + 1), "``%s``" % r["from"], "``%s``" % r["to"], "%.3f" % r["launch"],
             "%.3f" % r["clock_to_output"], r["wire"], "%.3f" % r["capture"], "%+.3f" % r["slack"]]
            for i, r in enumerate(rows)]
    widths = [max(len(header[c]), *(len(b[c]) for b in body)) for c in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out = [title, "~" * len(title), "", rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += [" ".join(v.ljust(w) for v, w in zip(b, widths)).rstrip() for b in body]
    out += [rule, ""]
    return "\n".join(out)


def main(args):
    if not args:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    for arg in args:
        if "=" not in arg:
            print(f"read_paths_table: {arg}: give TITLE=REPORT", file=sys.stderr)
            return 1
        title, report = arg.rsplit("=", 1)
        try:
            with open(report) as f:
                paths = split_paths(f.read())
            if not paths:
                raise ParseError("no path in the report")
            rows = [parse_path(p) for p in paths]
        except (OSError, ParseError, ValueError) as e:
            print(f"read_paths_table: {report}: {e}", file=sys.stderr)
            return 1
        print(table(title, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
