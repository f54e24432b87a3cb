#!/usr/bin/env python3
"""Scan chain list and netlist trace for the shift simulation."""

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
SPARE = re.compile(r"^spare_")
MAX_LOCKUPS = 16
SHIFT_CLOCKS = {"clk", "apb_clk"}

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
            if SPARE.match(instance):
                continue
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
    """Every scan flop must stand on exactly one chain, and every other flop in the TAP, spare cells aside."""
    seen = {}
    for chain, stages in chains.items():
        for kind, name, _ in stages:
            if kind == "flop":
                if name in seen:
                    raise NetlistError(f"{module.name}: {name} is on chains {seen[name]} and {chain}")
                seen[name] = chain
    scan_flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell) and not SPARE.match(name)]
    missing = [name for name in scan_flops if name not in seen]
    if missing:
        raise NetlistError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    plain = [name for name, (cell, _) in module.instances.items() if PLAIN_FLOP.match(cell) and not SPARE.match(name)]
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


def read_chain_list(path):
    """Read the chain list: chains in index order, each with its length and its elements in shift order."""
    chains = {}
    current = None
    paths = set()
    if not pathlib.Path(path).is_file():
        raise NetlistError(f"{path} is missing")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit():
            index = int(fields[1])
            if current is not None or index in chains:
                raise NetlistError(f"{where}: chain {index} opens out of turn")
            if fields[3:] != [f"scan_in[{index}]", f"scan_out[{index}]"]:
                raise NetlistError(f"{where}: chain {index} runs from {fields[3]} to {fields[4]}")
            current = {"length": int(fields[2]), "flops": [], "latches": []}
            chains[index] = current
            continue
        if fields[0] == "end" and len(fields) == 2 and current is not None and fields[1] == str(index):
            if len(current["flops"]) != current["length"]:
                raise NetlistError(f"{where}: chain {index} lists {len(current['flops'])} flops "
                                   f"and gives {current['length']} cycles")
            current = None
            continue
        if current is None or len(fields) != 4 or not re.fullmatch(r"-?\d+", fields[0]) \
                or fields[1] not in ("flop", "latch"):
            raise NetlistError(f"{where}: can't parse '{line}'")
        position, kind, clock, name = int(fields[0]), fields[1], fields[2], fields[3]
        if clock not in SHIFT_CLOCKS:
            raise NetlistError(f"{where}: {name} is clocked by {clock}, which shift mode does not run")
        if name in paths:
            raise NetlistError(f"{where}: {name} is listed twice")
        paths.add(name)
        expected = len(current["flops"]) - (kind == "latch")
        if position != expected:
            raise NetlistError(f"{where}: {name} stands at position {position}, expected {expected}")
        current["flops" if kind == "flop" else "latches"].append((position, name))
    if current is not None:
        raise NetlistError(f"{path}: chain {index} has no end line")
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    return chains


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def bench_path(root, name):
    """Turn a listed path, with an optional partition instance and slash in front, into a reference from the bench."""
    parts = name.split("/")
    if len(parts) > 2 or not all(parts) or (len(parts) == 2 and not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", parts[0])):
        raise NetlistError(f"can't place {name} in the hierarchy")
    return ".".join([root] + parts[:-1] + [escaped(parts[-1])])


def write_bench_files(chains, root, out):
    """Write the lengths and latch positions as plusargs, and a module that taps every listed element."""
    for chain, listed in chains.items():
        if listed["length"] > MAX_LENGTH or len(listed["latches"]) > MAX_LOCKUPS:
            raise NetlistError(f"chain {chain} has {listed['length']} flops and {len(listed['latches'])} latches, "
                               f"more than the bench takes ({MAX_LENGTH} and {MAX_LOCKUPS})")
    plusargs = []
    for chain, listed in chains.items():
        plusargs += [f"+length{chain}={listed['length']}", f"+lockups{chain}={len(listed['latches'])}"]
        plusargs += [f"+lockup{chain}_{number}={position}" for number, (position, _) in enumerate(listed["latches"])]
    lines = ["// Generated by scripts/scan_chains.py from the scan chain list, do not edit", "", "module rosario_scan_taps ("]
    ports = [f"  output wire [{MAX_LENGTH - 1}:0] chain_{chain}" for chain in range(CHAINS)]
    ports += [f"  output wire [{MAX_LOCKUPS - 1}:0] lockup_{chain}" for chain in range(CHAINS)]
    lines += [",\n".join(ports), ");", ""]
    for chain, listed in chains.items():
        lines += [f"  assign chain_{chain}[{position}] = {bench_path(root, name)}.Q;" for position, name in listed["flops"]]
        lines += [f"  assign lockup_{chain}[{number}] = {bench_path(root, name)}.Q;"
                  for number, (_, name) in enumerate(listed["latches"])]
    lines += ["", "endmodule"]
    (out / "lengths.f").write_text("\n".join(plusargs) + "\n")
    (out / "rosario_scan_taps.sv").write_text("\n".join(lines) + "\n")


def compare(chain, traced, listed):
    """Count the places where the netlist's order differs from the list's, and show the first."""
    # Rebuild the listed order, each latch behind the flop it follows
    latches = {}
    for position, name in listed["latches"]:
        latches.setdefault(position, []).append(name)
    names = list(latches.get(-1, []))
    for position, name in listed["flops"]:
        names.append(name)
        names.extend(latches.get(position, []))
    differences = [index for index in range(max(len(traced), len(names)))
                   if index >= len(traced) or index >= len(names) or traced[index] != names[index]]
    if differences:
        first = differences[0]
        seen = traced[first] if first < len(traced) else "the end"
        wanted = names[first] if first < len(names) else "the end"
        progress(f"MISS chain {chain}: the netlist and the chain list differ at {len(differences)} "
                 f"place{'' if len(differences) == 1 else 's'}, first at "
                 f"element {first}, which is {seen} in the netlist and {wanted} in the list")
    return len(differences)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--bench-root", default="rosario_scan_tb.dut")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the bench's taps from the chain list
    progress(f"reading {options.chain_list}")
    listed = read_chain_list(options.chain_list)
    write_bench_files(listed, options.bench_root, out)
    flops = sum(chain["length"] for chain in listed.values())
    latches = sum(len(chain["latches"]) for chain in listed.values())
    progress(f"chain list: {CHAINS} chains, {flops} scan flops and {latches} lockup latches tapped")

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

    # Compare each chain with the level counts and with the chain list
    misses = 0
    rows = []
    synchronizers = []
    for chain in range(CHAINS):
        stages, inverted = chains[chain]
        order = [stage[1] for stage in stages if stage[0] == "partition"]
        elements = []
        latches = 0
        top_count = 0
        for kind, name, inner in stages:
            if kind == "partition":
                count = sum(1 for stage in inner if stage[0] == "flop")
                if count != partition_lengths[chain]:
                    progress(f"MISS chain {chain}: {name} has {count} flops, the level's count is {partition_lengths[chain]}")
                    misses += 1
                elements.extend(f"{name}/{stage[1]}" for stage in inner)
                latches += sum(1 for stage in inner if stage[0] == "latch")
            else:
                elements.append(name)
                top_count += kind == "flop"
                latches += kind == "latch"
        if top_count != top_lengths[chain]:
            progress(f"MISS chain {chain}: the top has {top_count} flops, the level's count is {top_lengths[chain]}")
            misses += 1
        if order != PARTITION_ORDER:
            progress(f"MISS chain {chain}: passes {' '.join(order)}, expected {' '.join(PARTITION_ORDER)}")
            misses += 1
        if inverted:
            progress(f"MISS chain {chain}: scan_out is inverted from scan_in")
            misses += 1
        differences = compare(chain, elements, listed[chain])
        misses += differences > 0
        traced = len(elements) - latches
        expected = len(PARTITION_ORDER) * partition_lengths[chain] + top_lengths[chain]
        if traced != expected or traced != listed[chain]["length"]:
            progress(f"MISS chain {chain}: {traced} flops traced, {expected} from the level counts, "
                     f"{listed[chain]['length']} in the chain list")
            misses += 1
        for position, name in listed[chain]["flops"]:
            if RESET_SYNC.search(name):
                synchronizers.append(f"chain {chain} position {position}: {name}")
        rows.append((chain, listed[chain]["length"], traced, latches, differences))

    for line in synchronizers:
        progress(f"reset synchronizer on {line}")
    with open(out / "chains.txt", "w") as handle:
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")
    for chain, length, traced, latches, differences in rows:
        progress(f"chain {chain}: {traced} flops and {latches} lockup latches traced, {length} shift cycles in the "
                 f"chain list, {differences} elements out of order")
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
