r39: release 1.4's sources, the record run
==========================================

What was run
------------

Two fresh clones of commit d2f8124, each with an empty build folder and a
copy of the locked specification beside it, ran side by side on 15 cores:

- ``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``, the 125 MHz
  part (11,337 s);
- ``make signoff GRADE=133 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``, the
  133 MHz grade (11,461 s).

A first start in the same folders, 13 minutes earlier, passed
``--record --release`` together, to make the record and the release in one
run. It built every layout stage and then each level's sign-off stopped
with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. That start was stopped, and the record
runs above found every layout stage's inputs unchanged and reused them.
Each run then ran the whole sign-off of both levels with ``--record``, the
fill lane beside the levels, and every check of the project's own.
Both runs ended with exit 0 and ``signoff: every level and check passed``.

``runs/signoff.csv`` was renewed from these runs (commit f47724f): the
125 MHz rows from the first clone and the grade's from the second.

Sign-off
--------

::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rosario_quad_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie_133: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that writes the record. The
lock check ran and passed at all four levels. Each drc report reads "ran
862 KLayout rules" (3,610, 3,912, 4,441 and 4,553 s) and notes that
density was not checked there; the density deck ran in the fill lane.

================================ ============ ============ ================ ================
Figure (sign-off)                rosario_quad rosario_bie  rosario_quad_133 rosario_bie_133
================================ ============ ============ ================ ================
Setup slack, slow corner, OCV    +0.556 ns    +0.463 ns    +0.398 ns        +0.455 ns
Hold slack, fast corner          +0.069 ns    +0.045 ns    +0.090 ns        +0.035 ns
Cell area                        446,840 µm²  423,294 µm²  459,255 µm²      436,909 µm²
Power on BIST (sign-off)         41.73 mW     203.36 mW    43.88 mW         214.26 mW
Wire length                      1,443,113 µm 2,405,045 µm 1,538,829 µm     2,454,181 µm
================================ ============ ============ ================ ================

Against run r33 (release 1.3's record) the ECO's setup targets for the
fill raised the grade partition's setup slack from +0.221 to +0.398 ns and
the tops' from +0.299 and +0.300 ns to +0.463 and +0.455 ns, beyond the
record check's 2% of the period; hence this record. The tops' hold slack
fell from +0.060 and +0.055 ns to +0.045 and +0.035 ns, and their cell
area rose by 0.6% and 1.8%.

Mutants, as the command reports them: partition 29 of 30 and 19 of 20
(control), top 30 of 30 and 17 of 20 in both parts; by the design's own
bench alone, which a release counts, the top's control is 15 of 20 (75%,
bar 70%). The partition's all-draw survivor is mutant 5, bit 1 of
``product_x`` stuck at 1 at the subtraction's input in the sampler's
``point_x``; it is listed with its argument in ``doc/design_review.rst``,
Surviving mutants. Coverage: lines and branches 99.7% and 99.2%
(partition), 99.4% and 98.7% (top), in both parts.

The layouts' digests (``scripts/layout_digest.py``) are in
``runs/record_1.4_layouts.txt``, for the release run to compare with.

Fill lane
---------

``make fill parasitics`` and then ``make -j 3 fill-checks``, beside the
levels; ``checks.rc`` 0 in both parts.

================================ ======================== ========================
Check                            125 MHz                  Grade
================================ ======================== ========================
Windows (``make check-windows``) pass, lowest 26.52%      pass, lowest 25.75%
                                 (Metal3)                 (Metal3)
Windows fault                    fails, 139 windows       fails, 142 windows
Bank keep-outs                   none inside the banks    none inside the banks
Bank keep-out fault              fails, 328,688 shapes    fails, 330,579 shapes
Kit's fill tables                22 rules, no marker      22 rules, no marker
Kit's whole deck on the fill     862 rules, no marker     862 rules, no marker
Density deck                     every window rule passes every window rule passes
Timing with fill, flat           setup +0.461 ns, hold    setup +0.350 ns, hold
                                 +0.049 ns (+0.049 ns     +0.044 ns (+0.034 ns
                                 with fill on clocks)     with fill on clocks)
Largest setup loss, flat         0.364 ns                 0.151 ns
Largest hold loss at an endpoint 0.023 ns                 0.024 ns
under +0.2 ns, flat
================================ ======================== ========================

The density deck's global figures: Activ 35.06% and 35.38%, Metal1 31.81%
and 32.08% (short 254,552 and 233,007 µm² of the 35% minimum, for the
chip), Metal2 to Metal5 38.5 to 53.8%.

Own checks
----------

Every step of the Makefile's list passed in both parts. Figures that the
README's tables take from this run:

================================ ======================== ========================
Check                            125 MHz                  Grade
================================ ======================== ========================
Flow's last slacks (setup, hold) +0.556/+0.076 ns         +0.399/+0.091 ns
                                 (partition), +0.564/     (partition), +0.456/
                                 +0.045 ns (top)          +0.039 ns (top)
Hold cells                       0.73% (partition), 1.33% 0.91% (partition), 1.76%
                                 (top)                    (top)
Worst slew, worst load           65.2% and 86.5%          61.9% and 81.8%
                                 (partition), 78.0% and   (partition), 79.7% and
                                 87.2% (top)              86.4% (top)
Flat timing, all modes           setup +0.556 ns, hold    setup +0.399 ns, hold
                                 +0.045 ns                +0.037 ns
Clock insertion and skew, flat   3.241 and 0.467 ns       3.597 and 0.696 ns
IR drop summed                   0.664%                   0.698%
Partition workload power         24.09 mW                 25.81 mW
BIST at gate level, start to     10,331 cycles            10,354 cycles
done
================================ ======================== ========================

Equivalence, scan shift against the chain list (8 chains, 2,092 to 2,097
flops), gate-level BIST and its seven faulty inputs, four-state reset at
RTL and gate level, the read suppression bench (seeds 1 to 4) and its
fault, the probe bench's fault, clock trees, floorplan and the hand-off (43
files) passed in both parts.

Not run
-------

This is the record, not the release: no ``--release`` run of these
sources has been made.

CI
--

``.ci/run`` from a fresh clone of f47724f (this record's commit), with
``env -i`` and ``HOME`` pointing at no folder, after the record runs had
ended, passed in 3,398 s: ``ci: 3 lanes and 28 layout steps passed``. The
lanes took 1,910 s (the partition's design checks), 3,398 s (the top's)
and 798 s (layout). The aim of about 30 minutes is missed; the top's
mutant runs, which also run the probe bench, set the time.
