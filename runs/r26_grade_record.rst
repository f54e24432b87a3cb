r26: the 133 MHz grade, whole sign-off with --record
====================================================

What was run
------------

A fresh clone of commit ea42049 with an empty build folder ran
``make signoff GRADE=133 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` on 15 cores,
beside run r27. It built both grade levels from the RTL at 7.5 ns (their GDS
equal, dates aside, to those of the working build at commit 015ed10, which
made the figures of ``doc/floorplan.rst``) and ran the partition's whole
sign-off with ``--record``.

To fit the session, the make's loop was stopped once the partition's run
was under way (it had run 80 minutes), and the two steps that follow it
were started by hand side by side, with the commands that the Makefile
gives: the top's sign-off, ``signoff run signoff/rosario_bie_133.toml -j 6
-D build=build/grade_133 --out build/grade_133/signoff/rosario_bie_133
--record``, and each check of the project's own in the Makefile's order,
``make STEP GRADE=133``. The partition's run went on to its end unchanged.

Sign-off
--------

::

    SIGNOFF PASS rosario_quad_133: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie_133: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The record check is not applicable in a run that writes the record: the
runs wrote the grade's rows of ``runs/signoff.csv``. The lock check had no
copy of the limits in the clone; the working checkout's ``signoff lock``
compares the grade's locked limits, bench and model.

================================ ================= ===========================
Figure                           rosario_quad_133  rosario_bie_133
================================ ================= ===========================
Setup slack, slow corner, OCV    +0.281 ns         +0.362 ns
Hold slack                       +0.037 ns         +0.015 ns
Power                            49.67 mW          237.48 mW (BIST)
                                 (workload)
Image cycles (bench)             35,902            35,902
Cell area                        448,645 µm²       431,822 µm²
Line and branch coverage         99.7%, 99.3%      99.4%, 98.8%
Mutants, all and control         100.0%, 80.0%     96.7% (all)
================================ ================= ===========================

Checks of the project's own
---------------------------

Every check of the project's own passed on the grade's layouts (2,012 s):
utilization at placement 63.4% and 62.6%; channels 24.96 and 22.68 µm;
chain spread 0.26% and 0.24%; hold cells 0.51% and 0.33%; scan wire 4.44%
and 4.06%; worst slew 64.1% and 75.4% of its limit, worst load 84.4% and
88.0%; both final netlists proved equal to the RTL; scan shift through 8
chains of 2,072 to 2,077 flops with no failure; gate-level BIST on all five
final netlists in 8 runs (done seen 10,354 ``clk`` cycles after the start)
and all 7 faulty inputs failing; four-state reset on RTL and netlists; flat
timing in all four modes: setup +0.282 ns, hold +0.104 ns (slow) and
+0.015 ns (fast), insertion 3.561 ns, skew 0.607 ns; IR drop summed 0.753%
(0.030% partition, 0.724% top); hand-off of 27 files. The top's sign-off run
took 4,962 s.

Layouts
-------

The grade's layouts are described in ``doc/floorplan.rst`` (The 133 MHz
grade). The flow counts 29,231 placed cells in the partition's final
database and 20,067 in the top's, with 448,645 and 431,822 µm² of cell
area. The bank reads close at
+0.282 ns (partition) and +0.351 ns (top) in the flow's own timing on the
extracted wires, flat at +0.282 ns.
