#!/usr/bin/env python3
"""Scan chain tracer for the final netlists."""

import argparse
import pathlib
import re
import sys

CHAINS = 8
PARTITION = "rosario_quad"
PARTITION_ORDER = ["u_quad_sw", "u_quad_nw", "u_quad_ne", "u_quad_se"]
MAX_LENGTH = 4096

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp(q)?_\d+$")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp(q)?_\d+$")
LATCH = re.compile(r"^sg13g2_dl[lh]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TAP_PATH = re.compile(r"(^|[./])u_tap[./]")
RESET_SYNC = re.compile(r"reset_sync\.stage[12]")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class NetlistError(Exception):
    pass


def progress(message):
    print(f"scan_chains: {message}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.loads = {}


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        name = token.lstrip("\\")
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{name}[{index}]"]
        if name in module.port_bits:
            return list(module.port_bits[name])
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take().lstrip("\\"))
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def item(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            msb_lsb = self.range() if self.peek() == "[" else None
            names = [self.take().lstrip("\\")]
            while self.peek() == ",":
                self.take(",")
                names.append(self.take().lstrip("\\"))
            self.take(";")
            if keyword == "wire":
                return
            for name in names:
                module.ports[name] = keyword
                module.port_bits[name] = bit_names(name, *msb_lsb) if msb_lsb else [name]
            return
        if keyword == "assign":
            raise NetlistError(f"{self.path}: assign statements are not expected in {module.name}")
        cell = keyword
        instance = self.take().lstrip("\\")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance] = (cell, pins)


def link(modules):
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if pin not in child.ports:
                        raise NetlistError(f"{module.name}.{instance}: {cell} has no port {pin}")
                    names = child.port_bits[pin]
                    if len(names) != len(bits):
                        raise NetlistError(f"{module.name}.{instance}.{pin}: {len(bits)} bits for {len(names)}")
                    output = child.ports[pin] == "output"
                else:
                    names = [pin] if len(bits) == 1 else bit_names(pin, len(bits) - 1, 0)
                    output = pin in CELL_OUTPUTS
                if output:
                    continue
                for name, net in zip(names, bits):
                    module.loads.setdefault(net, []).append((instance, name))


def next_stage(module, net):
    """Follow a scan net through buffers to the one scan input it feeds."""
    found = []
    inverted = {net: False}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
            found.append(("port", current, inverted[current]))
        for instance, pin in module.loads.get(current, []):
            cell = module.instances[instance][0]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = module.instances[instance][1].get("X", module.instances[instance][1].get("Y"))
                if output and output[0] not in inverted:
                    inverted[output[0]] = inverted[current] ^ bool(INVERTER.match(cell))
                    frontier.append(output[0])
            elif SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, inverted[current]))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", instance, inverted[current]))
            elif cell == PARTITION and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), inverted[current]))
    if len(found) != 1:
        described = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
        raise NetlistError(f"{module.name}: scan net {net} reaches {described}")
    return found[0]


def output_net(module, instance, pin):
    bits = module.instances[instance][1].get(pin)
    if not bits:
        raise NetlistError(f"{module.name}.{instance}: {pin} is unconnected")
    return bits[0]


def trace(module, start, partitions=None):
    """Walk one chain from a scan input; return its stages and the port it leaves by."""
    stages = []
    net = start
    inverted = False
    while True:
        kind, where, flip = next_stage(module, net)
        inverted ^= flip
        if kind == "port":
            return stages, where, inverted
        if kind == "partition":
            instance, pin = where
            inner, exit_port, inner_inverted = partitions[pin]
            stages.append(("partition", instance, inner))
            inverted ^= inner_inverted
            pins = module.instances[instance][1]
            exit_name, exit_index = exit_port[:-1].split("[")
            net = pins[exit_name][len(pins[exit_name]) - 1 - int(exit_index)]
            continue
        stages.append((kind, where, None))
        if len(stages) > 4 * MAX_LENGTH:
            raise NetlistError(f"{module.name}: chain from {start} does not end")
        net = output_net(module, where, "Q")


def check_coverage(module, chains):
    """Every scan flop must stand on exactly one chain, and every other flop in the TAP."""
    seen = {}
    for chain, stages in chains.items():
        for kind, name, _ in stages:
            if kind == "flop":
                if name in seen:
                    raise NetlistError(f"{module.name}: {name} is on chains {seen[name]} and {chain}")
                seen[name] = chain
    scan_flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in seen]
    if missing:
        raise NetlistError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    plain = [name for name, (cell, _) in module.instances.items() if PLAIN_FLOP.match(cell)]
    outside = [name for name in plain if not TAP_PATH.search(name)]
    if outside:
        raise NetlistError(f"{module.name}: {len(outside)} flops outside the TAP were not swapped, first {outside[0]}")
    return len(scan_flops), len(plain)


def read_lengths(path):
    lengths = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            raise NetlistError(f"{path}:{number}: can't parse '{line}'")
        lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(CHAINS)):
        raise NetlistError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(lengths)}")
    return lengths


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--bench-root", default="rosario_scan_tb.dut")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read both netlists
    modules = {}
    for path in (options.partition_netlist, options.top_netlist):
        if not pathlib.Path(path).is_file():
            raise NetlistError(f"{path} is missing")
        progress(f"reading {path}")
        modules.update(Parser(pathlib.Path(path).read_text(), path).modules())
    for name in (PARTITION, "rosario_bie"):
        if name not in modules:
            raise NetlistError(f"no module {name} in the netlists")
    link(modules)
    partition = modules[PARTITION]
    top = modules["rosario_bie"]
    top_lengths = read_lengths(options.top_chains)
    partition_lengths = read_lengths(options.partition_chains)

    # Trace the partition's segments
    segments = {}
    for chain in range(CHAINS):
        stages, exit_port, inverted = trace(partition, f"scan_in[{chain}]")
        if exit_port != f"scan_out[{chain}]":
            raise NetlistError(f"{PARTITION}: segment from scan_in[{chain}] leaves by {exit_port}")
        segments[f"scan_in[{chain}]"] = (stages, exit_port, inverted)
    partition_flops, partition_plain = check_coverage(partition, {c: segments[f"scan_in[{c}]"][0] for c in range(CHAINS)})
    progress(f"{PARTITION}: {partition_flops} scan flops on {CHAINS} segments, {partition_plain} other flops")

    # Trace the top's chains through the partitions
    chains = {}
    for chain in range(CHAINS):
        stages, exit_port, inverted = trace(top, f"scan_in[{chain}]", segments)
        if exit_port != f"scan_out[{chain}]":
            raise NetlistError(f"rosario_bie: chain from scan_in[{chain}] leaves by {exit_port}")
        chains[chain] = (stages, inverted)
    top_flops, top_plain = check_coverage(top, {c: [s for s in chains[c][0] if s[0] != "partition"] for c in chains})
    progress(f"rosario_bie: {top_flops} scan flops on {CHAINS} segments, {top_plain} flops kept in the TAP")

    # Compare each chain with the chain lists, and list its flops in shift order
    misses = 0
    rows = []
    taps = []
    synchronizers = []
    for chain in range(CHAINS):
        stages, inverted = chains[chain]
        order = [stage[1] for stage in stages if stage[0] == "partition"]
        flat = []
        latches = 0
        top_count = 0
        for kind, name, inner in stages:
            if kind == "partition":
                count = sum(1 for stage in inner if stage[0] == "flop")
                if count != partition_lengths[chain]:
                    progress(f"MISS chain {chain}: {name} has {count} flops, the chain list says {partition_lengths[chain]}")
                    misses += 1
                latches += sum(1 for stage in inner if stage[0] == "latch")
                flat.extend((name, stage[1]) for stage in inner if stage[0] == "flop")
            elif kind == "flop":
                flat.append((None, name))
                top_count += 1
            else:
                latches += 1
        if top_count != top_lengths[chain]:
            progress(f"MISS chain {chain}: the top has {top_count} flops, the chain list says {top_lengths[chain]}")
            misses += 1
        if order != PARTITION_ORDER:
            progress(f"MISS chain {chain}: passes {' '.join(order)}, expected {' '.join(PARTITION_ORDER)}")
            misses += 1
        if inverted:
            progress(f"MISS chain {chain}: scan_out is inverted from scan_in")
            misses += 1
        expected = len(PARTITION_ORDER) * partition_lengths[chain] + top_lengths[chain]
        if len(flat) > MAX_LENGTH:
            raise NetlistError(f"chain {chain} has {len(flat)} flops, more than the bench takes ({MAX_LENGTH})")
        for position, (instance, name) in enumerate(flat):
            if RESET_SYNC.search(name):
                synchronizers.append(f"chain {chain} position {position}: {instance + '.' if instance else ''}{name}")
        rows.append((chain, expected, len(flat), latches))
        taps.append(flat)

    for line in synchronizers:
        progress(f"reset synchronizer on {line}")

    # Write the bench's lengths and the flop taps
    with open(out / "lengths.f", "w") as handle:
        for chain, expected, _, _ in rows:
            handle.write(f"+length{chain}={expected}\n")
    with open(out / "rosario_scan_taps.sv", "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from the final netlists, do not edit\n\n")
        handle.write("module rosario_scan_taps (\n")
        handle.write(",\n".join(f"  output wire [{MAX_LENGTH - 1}:0] chain_{chain}" for chain in range(CHAINS)))
        handle.write("\n);\n\n")
        for chain, flat in enumerate(taps):
            for position, (instance, name) in enumerate(flat):
                path = options.bench_root + (f".{instance}" if instance else "")
                handle.write(f"  assign chain_{chain}[{position}] = {path}.{escaped(name)}.Q;\n")
        handle.write("\nendmodule\n")

    with open(out / "chains.txt", "w") as handle:
        for chain, expected, traced, latches in rows:
            handle.write(f"{chain} {expected} {traced} {latches}\n")
    for chain, expected, traced, latches in rows:
        progress(f"chain {chain}: {traced} flops and {latches} lockup latches traced, {expected} shift cycles from the chain lists")
        if traced != expected:
            misses += 1
    lengths = [row[1] for row in rows]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print(f"FIGURE scan_chain_lengths {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}%, "
          f"{partition_flops * len(PARTITION_ORDER) + top_flops} scan flops, {len(synchronizers)} reset synchronizer flops")
    if misses:
        progress(f"FAIL, {misses} misses")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: FAIL, {error}")
        sys.exit(1)
