"""Capacitance that the representative fill adds, by net class, from a level's SPEF without and with the fill.

    python3 scripts/fill_cap_delta.py LEVEL BARE.spef FILLED.spef

LEVEL is rosario_quad or rosario_bie. Each net of the bare SPEF falls in the first class that takes it:
  clock        a net that reaches a clock pin (CLK, a bank's A_CLK, a latch's GATE, a partition's clk), or a buffer,
               inverter or clock gate that drives such a net
  bank_reads   a net driven by a bank's data output
  scan         a net whose every load is a scan input or a scan output port
  spine        at the top a net on a partition pin; in the partition a net on one of its ports
  ports        at the top a net on one of its ports
  the_rest     every other net
Prints for each class the nets, the total capacitance without and with the fill, what the fill adds, and the net that
gains the most. Fails on a SPEF that it can't read or on nets that one SPEF has and the other lacks.
"""

import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE", "GATE_N", "clk", "tap_tck", "apb_clk"}
SCAN_PINS = {"SCD"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|slgcp|lgcp)")
PARTITION = "rosario_quad"
CLASSES = ["clock", "bank_reads", "scan", "spine", "ports", "the_rest"]


def fail(message):
    print(f"fill_cap_delta: {message}")
    sys.exit(1)


def read_spef(path):
    """Returns the capacitance unit in pF, {net: total} and {net: [(instance, pin, direction, cell) or port]}."""
    names = {}
    totals = {}
    conns = {}
    unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                totals[net] = float(total)
                conns[net] = []
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                fields = line.split()
                node = fields[1]
                direction = fields[2]
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                if fields[0] == "*P":
                    conns[net].append(("", names.get(node, node), direction, "port"))
                else:
                    instance, pin = node.rsplit(":", 1)
                    conns[net].append((names.get(instance, instance), pin, direction, cell))
            elif net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
    if unit is None or not totals:
        fail(f"{path} has no capacitance unit or no net")
    return unit, totals, conns


def base_pin(pin):
    return pin.split("[")[0]


def classify(level, conns):
    # Clock nets: those reaching a clock pin, then back through buffers, inverters and clock gates
    driver_of = {}
    inputs_of = defaultdict(list)
    for net, pins in conns.items():
        for instance, pin, direction, cell in pins:
            if cell != "port" and direction == "O":
                driver_of[net] = (instance, cell)
            if cell != "port" and direction == "I":
                inputs_of[instance].append((net, pin))
    clock = set()
    for net, pins in conns.items():
        for instance, pin, direction, cell in pins:
            if direction == "I" and base_pin(pin) in CLOCK_PINS and not (cell == "port" and level == PARTITION):
                clock.add(net)
            if cell == "port" and base_pin(pin) in CLOCK_PINS:
                clock.add(net)
    frontier = list(clock)
    while frontier:
        net = frontier.pop()
        if net not in driver_of:
            continue
        instance, cell = driver_of[net]
        if not PASS_CELLS.match(cell):
            continue
        for source, pin in inputs_of[instance]:
            if pin in ("A", "CLK") and source not in clock:
                clock.add(source)
                frontier.append(source)
    classes = {}
    for net, pins in conns.items():
        if net in clock:
            classes[net] = "clock"
            continue
        drivers = [p for p in pins if p[2] == "O" and p[3] != "port"]
        loads = [p for p in pins if p[2] == "I" and p[3] != "port"]
        ports = [p for p in pins if p[3] == "port"]
        if any(base_pin(p[1]) in ("A_DOUT", "B_DOUT") for p in drivers):
            classes[net] = "bank_reads"
        elif (loads or ports) and all(base_pin(p[1]) in SCAN_PINS for p in loads) \
                and all(p[1].startswith("scan_out") for p in ports) and (loads or ports):
            classes[net] = "scan"
        elif level == PARTITION and ports:
            classes[net] = "spine"
        elif level != PARTITION and any(p[3] == PARTITION for p in pins):
            classes[net] = "spine"
        elif ports:
            classes[net] = "ports"
        else:
            classes[net] = "the_rest"
    return classes


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("rosario_quad", "rosario_bie"):
        fail("usage: fill_cap_delta.py rosario_quad|rosario_bie BARE.spef FILLED.spef")
    level = sys.argv[1]
    bare_unit, bare, conns = read_spef(sys.argv[2])
    fill_unit, filled, _ = read_spef(sys.argv[3])
    missing = set(bare) ^ set(filled)
    if missing:
        fail(f"{len(missing)} nets are in one SPEF only, such as {sorted(missing)[:3]}")
    classes = classify(level, conns)
    sums = {name: [0, 0.0, 0.0, 0.0, ""] for name in CLASSES}
    for net, total in bare.items():
        row = sums[classes[net]]
        before = total * bare_unit
        after = filled[net] * fill_unit
        row[0] += 1
        row[1] += before
        row[2] += after
        if after - before > row[3]:
            row[3] = after - before
            row[4] = net
    print(f"fill_cap_delta: {level}, {sys.argv[2]} against {sys.argv[3]}")
    print(f"{'class':12s} {'nets':>7s} {'bare pF':>10s} {'filled pF':>10s} {'added pF':>9s} {'added':>7s}  most added")
    for name in CLASSES + ["all"]:
        if name == "all":
            row = [sum(sums[c][i] for c in CLASSES) for i in range(3)]
            row += [max(sums[c][3] for c in CLASSES), ""]
        else:
            row = sums[name]
        count, before, after, most, worst = row
        share = 100 * (after - before) / before if before else 0.0
        note = f"{1000 * most:.2f} fF on {worst}" if worst else ""
        print(f"{name:12s} {count:7d} {before:10.3f} {after:10.3f} {after - before:9.3f} {share:6.2f}%  {note}")


if __name__ == "__main__":
    main()
