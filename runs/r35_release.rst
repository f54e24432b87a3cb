r35: release 1.3, both parts from one clean checkout
====================================================

What was run
------------

Two fresh clones of commit 34fc79a, each with an empty build folder and a
copy of the locked specification beside it, ran side by side on 15 cores:

- ``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``, the 125 MHz
  part (12,951 s);
- ``make signoff GRADE=133 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``, the
  133 MHz grade (13,593 s).

Each built both levels from the RTL, ran the whole sign-off of both levels
with the release bars and ``make fill-checks`` beside them, and then every
check of the project's own in the Makefile's order. Commit 34fc79a holds
the rows of ``runs/signoff.csv`` that run r33 wrote with ``--record`` from
the sources of 2374870 and the pending rows of the density windows. The
commits between 2374870 and 34fc79a change no input of a layout stage:
they let the density report read the pending list, drop a hold-cell check
that check-routed already makes, add the denser fill of the density
attempts, and make the timing with fill extract the corners of each copy
one after another (the fault that stopped run r34's grade). For the last
50 minutes of the runs, ``.ci/run`` ran beside them. Both took about
twice run r33's time (6,953 and 6,978 s): the kit's filler alone took
4,998 and 4,727 s against 2,725 and 2,784 s, and the sign-off of the
levels was slower by about as much; this machine replaced the one of runs
r33 and r34, and its speed was not measured apart from these runs.

Sign-off
--------

Both runs ended with exit 0 and ``signoff: every level and check passed``::

    SIGNOFF PASS rosario_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rosario_quad_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie_133: 31 passed; not applicable: frozen, rebuilt, faults

The lock check ran and passed at all four levels (3 of 3 items), against
the locked copy beside each clone, and the record check passed at all four
(21 items at each partition, 22 at each top) against run r33's rows. Each
drc report notes "the kit's extra rules were not run: this is a release of
over 10,000 cells"; run r33, a whole run without ``--release``, ran them at
all four levels with no marker. Sign-off's drc and lvs passed on the GDS
with the bank keep-outs at all four levels.

================================ ============ ============ ================ ================
Figure (sign-off)                rosario_quad rosario_bie  rosario_quad_133 rosario_bie_133
================================ ============ ============ ================ ================
Setup slack, slow corner, OCV    +0.556 ns    +0.299 ns    +0.221 ns        +0.300 ns
Hold slack, fast corner          +0.060 ns    +0.060 ns    +0.078 ns        +0.055 ns
Cell area                        446,610 µm²  420,860 µm²  458,470 µm²      429,110 µm²
Power on BIST (sign-off)         41.74 mW     203.28 mW    43.88 mW         214.31 mW
================================ ============ ============ ================ ================

The figures are run r33's (cell areas as the command prints them, to five
digits), and so are the layouts: ``python3 scripts/layout_digest.py
--check runs/release_1.3_layouts.txt`` matched all four final GDS of these
clones.

Fill
----

``make fill-checks`` passed in both clones:

- ``make check-bank-fill``: 18 banks, no fill inside a bank outline on
  Metal1 to Metal4; ``make bank-fill-fault``: 6,543 (125 MHz) and 6,529
  (grade) fill shapes inside the banks on the copy without markers, and the
  check fails there, as it should.
- ``make fill-timing``: every setup and hold slack non-negative with the
  fill, by level and flat, in all four modes at the slow and fast corners;
  flat +0.286/+0.060 ns (125 MHz) and +0.147/+0.028 ns (grade), run r33's
  figures. Largest hold loss at an endpoint under +0.2 ns: 0.011, 0.006 and
  0.007 ns (partition, top, flat; 125 MHz) and 0.006, 0.010 and 0.018 ns
  (grade).
- ``make density``: the deck's global figures as in run r33; the window
  rules of Metal2 to Metal5 fail in 27, 24, 18 and 28 windows (125 MHz) and
  29, 22, 16 and 29 (grade), as in run r33, and are pending.

``make density-windows`` (the script of commit e71f3c9, run afterwards on these
clones' filled copies and density reports) traced those windows: the
Rosario-BIE integration notes, section Fill and density, give the table.
The failing windows lie in the middle of the die, over the spine and the
partitions' logic; none touches the die's west or east edge, where the
banks lie. In them the block's own metal has a median of 15.9, 17.5, 17.5
and 11.4% on Metal2 to Metal5 and the fill adds 5.0, 3.2, 4.1 and 7.1%,
about what it adds over the whole die (4.9, 2.2, 3.8 and 7.5%).

Checks of the project's own
---------------------------

Every step of the Makefile's list passed in both runs, and each run ended
with ``signoff: every level and check passed``::

    check: hold_cell_pct           0.68 / 0.81 ok (under 2.0)        grade 0.80 / 1.67
    check: scan_wire_pct           4.61 / 4.33 ok (at most 5.0)      grade 4.32 / 4.19
    check: ir_drop_sum_pct         0.664 ok (at most 2.0, 7.96 mV)   grade 0.698 (8.38 mV)
    check: workload_power_mw 24.09 ok (at most 30.2 mW, 48.2% below release 1.1's 46.53 mW)
    check: workload_power_mw 25.81 ok (at most 32.3 mW, 48.0% below release 1.1's 49.67 mW)
    equiv rosario_quad: PASS, equivalent, 215 outputs and 1136 macro pins compared   (both parts)
    equiv rosario_bie: PASS, equivalent, 71 outputs and 1932 macro pins compared     (both parts)
    FIGURE scan_shift 8 chains of 2092 to 2097 flops, 16759 flops and 33 latches checked
      after each of 15 loads and the fill, 35700 shift cycles, 0 failures              (both parts)
    bist_gates_sim: PASS (start to done 10,331 / 10,354 clk cycles); all 7 faulty inputs failed
    hold_fault: PASS, the bench fails on each fault and the top-level workload run on the held bit
    flat: all eight mode and corner runs passed                                       (both parts)
    handoff: 42 files, listed in SHA256SUMS                                           (both parts)

The lines are shortened from the logs, each naming the 125 MHz figure
first. The floorplan, clock, flow, routed-layout and margin checks, the
four-state reset on RTL and netlists, the read suppression bench (seeds 1
to 4) and ``make test-fill-checks`` (12 cases at this commit) passed as
well. The hand-off holds the views as in release 1.2 and the SPEF of each
corner with the representative fill under ``spef_representative_fill/``.

Continuous integration
----------------------

``.ci/run`` ran from a clean clone of 0742ea7 (34fc79a with the density
window trace and its first test cases) with an empty environment (``env
-i`` with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and
``HOME`` pointing at no folder) and passed in 5,842 s: ``ci: 3 lanes and
29 layout steps passed``. The partition's design checks took 2,711 s and
the top's 3,185 s; the layout lane's representative fill with its bank
keep-out check took 4,589 s of its 5,842 s. The first 40 minutes ran
beside the release runs' last steps and the last hour beside a second
``.ci/run``, so the figure is high.

The second ``.ci/run`` ran the same way from a clean clone of 81185a0,
which holds every file that a build or check reads at the end of this
release's work (the commits after it change only the README and this
record), at a lower priority beside the first, and passed in 5,098 s:
``ci: 3 lanes and 29 layout steps passed``, with 16 of 16 cases of ``make
test-fill-checks`` (the window trace's four included). Its lanes took
2,393 s (partition), 2,749 s (top) and 5,098 s (layout), 4,025 s of it
the representative fill and its keep-out check. CI now runs the
representative fill, which ``make handoff`` needs for the fill's SPEF;
that fill alone is longer than the aim of about 30 minutes.
