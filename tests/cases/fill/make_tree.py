"""Write a small timing-with-fill folder, as scripts/fill_timing.sh leaves it, for the tests of scripts/fill_table.py.

    python3 tests/cases/fill/make_tree.py OUT [--negative-hold] [--negative-clock-hold] [--drop-report]
        [--endpoint-loss NS] [--rest-behind-ports]

Every level, copy, mode and corner gets a log with a worst setup and hold, two path classes and the paths in no class,
an endpoint list and, for each level, a capacitance report, without the fill, with it and with it on the clocks only.
--negative-hold gives one flat session with the fill a hold slack of -0.004 ns, --negative-clock-hold the same session
with the fill on the clocks only, --drop-report leaves one log out, --endpoint-loss takes that much off one endpoint's
hold slack with the fill, and --rest-behind-ports puts a port path at +0.450 ns ahead of the top's paths in no class,
at +0.480 ns, in one session with the fill.
"""

import argparse
import os

MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["slow", "fast"]
COPIES = ["u_quad_sw", "u_quad_nw", "u_quad_ne", "u_quad_se"]
CAPS = """fill_cap_delta: LEVEL, bare against filled
class           nets    bare pF  filled pF  added pF   added  most added
clock            600     10.000     10.300     0.300   3.00%  1.00 fF on clk_net
bank_reads       256      0.400      0.410     0.010   2.50%  0.10 fF on read_net
scan              20      1.000      1.020     0.020   2.00%  1.00 fF on scan_net
spine            500      1.000      1.010     0.010   1.00%  0.10 fF on spine_net
ports              0      0.000      0.000     0.000   0.00%
the_rest       20000    200.000    203.000     3.000   1.50%  9.00 fF on some_net
all            21376    212.400    215.740     3.340   1.57%
"""


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as output:
        output.write(text)


def level_log(prefix, hold, ports=None):
    text = (f"{prefix}: worst setup {0.500 if ports is None else ports:.3f}\n{prefix}: worst hold {hold:.3f}\n"
            f"{prefix}: class partition_bank_read  setup 0.600 hold 2.000; 0 endpoints below 0\n"
            f"{prefix}: class clock_gates          setup 4.000 hold 0.300; 0 endpoints below 0\n")
    if ports is not None:
        text += f"{prefix}: class input_ports          setup {ports:.3f} hold 0.300; 0 endpoints below 0\n"
    unclassified = 0.500 if ports is None else 0.480
    return text + (f"{prefix}: class unclassified         setup {unclassified:.3f} hold {hold:.3f}; "
                   "worst setup from a to b\n")


def flat_log(hold):
    return (f"flat: worst setup 0.500 clk from a to b\nflat: worst hold {hold:.3f} clk from a to b\n"
            "flat: class partition_bank_read  setup 0.600 hold 2.000; 0 endpoints below 0\n"
            "flat: class clock_gates          setup 4.000 hold 0.300; 0 endpoints below 0\n"
            f"flat: class unclassified         setup 0.500 hold {hold:.3f}; worst setup from a to b\n"
            "flat: flat.func.fast passed\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--negative-hold", action="store_true")
    parser.add_argument("--negative-clock-hold", action="store_true")
    parser.add_argument("--drop-report", action="store_true")
    parser.add_argument("--endpoint-loss", type=float, default=0.0)
    parser.add_argument("--rest-behind-ports", action="store_true")
    args = parser.parse_args()
    out = args.out
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            loss = args.endpoint_loss if name == "func_fast" else 0.0
            for level, folder in (("rosario_bie", f"{out}/bare/levels"), ("rosario_quad", f"{out}/bare/levels"),
                                  ("rosario_bie", f"{out}/levels"), ("rosario_bie", f"{out}/clock_only/levels")) + tuple(
                                      ("rosario_quad", f"{out}/{variant}levels/{copy}") for copy in COPIES
                                      for variant in ("", "clock_only/")):
                filled = "/bare/" not in folder
                ports = None
                if args.rest_behind_ports and filled and level == "rosario_bie" and name == "func_slow":
                    ports = 0.450
                write(f"{folder}/{level}_{name}.log", level_log(f"timing.{level}.{mode}.{corner}", 0.030, ports))
                write(f"{folder}/{level}_{name}/hold_endpoints.txt",
                      f"r1/D {0.030 - (loss if filled else 0):.4f}\nr2/D 0.1500\n")
            for folder in (f"{out}/bare/flat", f"{out}/flat", f"{out}/clock_only/flat"):
                filled = "/bare/" not in folder
                negative = args.negative_clock_hold if "clock_only" in folder else args.negative_hold
                hold = -0.004 if (filled and negative and name == "func_fast") else 0.030
                write(f"{folder}/{name}.log", flat_log(hold))
                write(f"{folder}/netlists_{name}/hold_endpoints.txt",
                      f"r1/D {0.030 - (loss if filled else 0):.4f}\n")
    for level in ("rosario_quad", "rosario_bie"):
        write(f"{out}/caps/{level}_slow.txt", CAPS.replace("LEVEL", level))
    if args.drop_report:
        os.remove(f"{out}/levels/u_quad_ne/rosario_quad_bist_slow.log")


if __name__ == "__main__":
    main()
