"""SPEF with the fill on the clock nets only

    python3 scripts/spef_mix.py LEVEL BARE.spef FILLED.spef OUT.spef

Writes BARE.spef with the section of each clock net (the class 'clock' of scripts/fill_cap_delta.py) taken from
FILLED.spef, the same level extracted with the fill tied to ground. Grounded fill slows the data paths as well as the
clocks, which credits hold, so hold is also timed on this mix, where only the clocks carry the fill. The timer reads a
coupling capacitance as grounded, so each net's section stands alone. Exits 1 when the two SPEFs differ in their
header or name map, or in their nets.
"""

import sys

from fill_cap_delta import classify, fail, read_spef


def sections(path):
    """The header up to the first net, and {net key: section text} in file order."""
    header = []
    nets = {}
    key = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets[key] = [line]
            elif key is None:
                header.append(line)
            else:
                nets[key].append(line)
    if not nets:
        fail(f"{path} holds no net")
    return header, nets


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("rosario_quad", "rosario_bie"):
        fail("usage: spef_mix.py rosario_quad|rosario_bie BARE.spef FILLED.spef OUT.spef")
    level, bare_path, filled_path, out_path = sys.argv[1:]

    # Find the clock nets
    _, _, conns = read_spef(bare_path)
    classes = classify(level, conns)
    bare_header, bare_nets = sections(bare_path)
    filled_header, filled_nets = sections(filled_path)
    if bare_header != filled_header:
        fail(f"{bare_path} and {filled_path} differ in their header or name map")
    if set(bare_nets) != set(filled_nets):
        fail(f"{bare_path} and {filled_path} hold different nets")
    names = {}
    for line in bare_header:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]

    # Write the bare nets with the clocks' sections from the filled SPEF
    taken = 0
    with open(out_path, "w") as out:
        out.writelines(bare_header)
        for key, lines in bare_nets.items():
            net = names.get(key, key)
            if net not in classes:
                fail(f"net {net} of {bare_path} has no class")
            if classes[net] == "clock":
                lines = filled_nets[key]
                taken += 1
            out.writelines(lines)
    print(f"spef_mix: {level}, {taken} clock nets with the fill and {len(bare_nets) - taken} nets bare, in {out_path}")


if __name__ == "__main__":
    main()
