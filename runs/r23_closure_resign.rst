r23: re-sign with the outline goals, restored margins and spare cells
=====================================================================

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` ran at commit
68a2aa4 in a build folder that started empty, on 15 cores. It built both
levels from the RTL, ran the whole sign-off of the partition, then of the
top, then every check of the project's own, and wrote the hand-off views.
The whole runs renewed ``runs/signoff.csv``. The run took 6,062 s in all:
under 4 minutes of layout, about 2,045 s of the partition's sign-off,
about 2,460 s of the top's, and about 1,320 s of the project's own
checks, as the sign-off command's own times and the log's order give them.

The changes since r22 (commit 203a420) are in the flow, the constraints'
hand-off and the checks, not in the RTL: the limits now carry the frozen
outlines as goals on ``die_area_um2``; the ECO stage keeps the slew and
load margins on the routed wires; spare cells are placed at both levels;
the partition's plain SDC for each mode is written from its final
database; the scan chain list is written from the final databases and the
scan simulation checks each flop against it; BIST runs from the TAP on all
five final netlists with a bank model that fails chosen instances; and the
bench has assertions on the result stream and the APB handshake.

Sign-off
--------

Both levels passed every check, in the func, shift, capture and bist
modes at the slow, typical and fast corners, with the outline goals::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: frozen, rebuilt, faults, record

    pass die_area_um2 | 1.6197e+06 (at most 1.62e+06)
    (partition goals)
    pass bench_image_cycles | 35902 (at most 40000)
    pass die_area_um2 | 7.9797e+06 (at most 7.98e+06)
    (top goals)

Record wrote the figures instead of comparing them. Excerpts of the
reports::

    pass setup/func/slow_1p08V_125C | 0.45542 ns (at least 0), u_bank2.u_macro/A_DOUT[62] to bank_captured[190]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C | 0.029166 ns (at least 0), ref_entry[3] to ref_entry_pin[3]$_DFF_P_/D
    pass slew/func/slow_1p08V_125C | 0 pins over; worst u_bank2.u_macro/A_DIN[42] 0.2827 ns (at most 0.5952)
    pass capacitance/func/slow_1p08V_125C | 0 pins over; worst hold5587/X 263.8 fF (at most 300)
    pass drop/VSS | 0.0225 % (at most 0.6), 0.27 mV at _34020_ (1336.82, 445.75)
    (partition)

    pass setup/func/slow_1p08V_125C | 0.49812 ns (at least 0), u_refstore.u_bank0.u_macro/A_DOUT[1] to u_refstore.bank0_capture[1]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C | 0.052932 ns (at least 0), u_result_queue.g_entry[9].word[32]$_DFF_P_/Q to u_result_queue.g_entry[11].word[28]$_DFF_P_/SCD
    pass slew/func/slow_1p08V_125C | 0 pins over; worst u_refstore.u_bank1.u_macro/A_DIN[11] 0.2813 ns (at most 0.5952)
    pass capacitance/func/slow_1p08V_125C | 0 pins over; worst u_quad_sw/prj_sum[142] 248 fF (at most 300)
    pass drop/VSS | 0.52608 % (at most 1), 6.31 mV at u_quad_ne (2384.94, 1862.42)
    (top)

Sign-off names the pin with the least slack to its limit, in ns. At r22
that was ``rebuffer1789/A`` at the top, 2.472 ns against 2.507 ns; now it is
a bank's data pin at both levels, with more than 0.3 ns in hand.

============================= ================== ================== ================== ==================
Figure                        rosario_quad r22   rosario_quad r23   rosario_bie r22    rosario_bie r23
============================= ================== ================== ================== ==================
Setup slack, slow (ns)        +0.459             +0.455             +0.521             +0.498
Hold slack, fast (ns)         +0.020             +0.029             +0.061             +0.053
Setup slack in shift, slow    +15.251            +15.284            +4.308             +4.139
Clock latency (ns)            2.039              1.919              3.266              3.294
Clock skew (ns)               0.211              0.206              0.295              0.209
Power (mW)                    46.54              46.53              222.73             222.83
IR drop                       0.021%             0.023%             0.526%             0.526%
Cell area (µm²)               440,012            443,378            417,659            422,848
Wire length (mm)              1,410              1,404              2,409              2,397
Placed cells, final           28,662             28,872             19,840             20,146
Lines, branches covered       99.9%, 99.5%       99.9%, 99.5%       99.5%, 98.9%       99.5%, 98.9%
Mutants, all and control      30 of 30, 19 of 20 30 of 30, 19 of 20 29 of 30, 16 of 20 29 of 30, 16 of 20
============================= ================== ================== ================== ==================

The partition's power is that of the workload run, the top's that of the
BIST run with each partition counted at its own workload power. The
placed and final cell counts include the spare cells (135 a partition, 120
at the top).

Sign-off's notes say what it left out: density is not checked by its DRC;
at the partition 338 of 10,594 compare points of its RTL check rest on
20,000 random cycles rather than a proof (the interpolator's row
registers), and at the top 1 of 15,047; the kit's extra DRC rules are not
run at this size.

Slew and load margins
---------------------

Every repair keeps 20% of each slew limit and 10% of each load limit. At
r22 the top's worst slew was inside that margin. The net was ``net1791``,
1.44 mm along the spine from ``rebuffer1791`` to ``rebuffer1789``. The
placement estimated it at 1.12 ns of slew and global routing at 0.95 ns,
but its detailed route zigzags between Metal3 and Metal5 where the buses
fill Metal2, and the extracted slew was 2.13 ns. The ECO stage saw the
violation on the extracted wires and repaired it to 1.69 ns, but it
counted only real violations, so the new route that the repair needed,
which read 2.49 ns, was left because it stayed under the limit. The cause
was thus the ECO's judgement of its own routed result, not the wire model
or a cell added after repair. The ECO now judges both margins on the
extracted wires after its own routing and repairs again while any pin lies
inside them (at most three rounds), and ``make check-margins`` fails on a
final layout with a pin inside either margin.

The ten worst slews of each level at the slow corner, as ``make
check-margins`` reads them on the final extracted wires. The r22 figures
come from the layouts of commit 203a420, rebuilt for this record, read by
the check of 68a2aa4 (which fails on them); sign-off's own timer read the
worst of them as 2.472 ns:

=== ================================== ========= ================================== =========
\   rosario_quad r22                   share     rosario_quad r23                   share
=== ================================== ========= ================================== =========
1   ``rebuffer2982/A`` 1.503 ns        59.9%     ``rebuffer876/A`` 1.643 ns         65.5%
2   ``rebuffer1291/A`` 1.496 ns        59.7%     ``rebuffer877/A`` 1.631 ns         65.1%
3   ``rebuffer1292/A`` 1.494 ns        59.6%     ``hold5587/X`` 1.631 ns            65.0%
4   ``rebuffer1290/X`` 1.493 ns        59.5%     ``rebuffer1313/A`` 1.603 ns        63.9%
5   ``rebuffer1408/A`` 1.490 ns        59.4%     ``rebuffer1315/A`` 1.587 ns        63.3%
6   ``hold6852/X`` 1.490 ns            59.4%     ``hold5586/X`` 1.586 ns            63.3%
7   ``rebuffer3244/A`` 1.457 ns        58.1%     ``rebuffer2938/A`` 1.547 ns        61.7%
8   ``rebuffer3243/X`` 1.440 ns        57.4%     ``rebuffer2937/A`` 1.543 ns        61.6%
9   ``rebuffer3284/A`` 1.379 ns        55.0%     ``rebuffer2940/X`` 1.541 ns        61.5%
10  ``rebuffer1352/A`` 1.377 ns        54.9%     ``rebuffer3244/A`` 1.486 ns        59.2%
=== ================================== ========= ================================== =========

=== ================================================ ========= ================================== =========
\   rosario_bie r22                                  share     rosario_bie r23                    share
=== ================================================ ========= ================================== =========
1   ``rebuffer1789/A`` 2.491 ns                      99.3%     ``rebuffer1848/A`` 1.889 ns        75.3%
2   ``u_refstore.u_capture1_gate.u_cell/GATE``       77.6%     ``rebuffer1757/A`` 1.864 ns        74.3%
    1.945 ns
3   ``u_boundary_ne.ref_entry_out[30]$_DFF_P_/D``    77.1%     ``remap6068/B1`` 1.791 ns          71.4%
    1.934 ns
4   ``u_boundary_nw.ref_entry_out[30]$_DFF_P_/D``    77.1%     ``_16139_/Y`` 1.789 ns             71.4%
    1.933 ns
5   ``_16706_/B1`` 1.931 ns                          77.0%     ``rebuffer1983/A`` 1.769 ns        70.6%
6   ``rebuffer2013/A`` 1.871 ns                      74.6%     ``_10287_/A`` 1.748 ns             69.7%
7   ``_16237_/B1`` 1.867 ns                          74.4%     ``remap7543/A2`` 1.747 ns          69.7%
8   ``_16236_/Y`` 1.865 ns                           74.4%     ``_16359_/Y`` 1.746 ns             69.6%
9   ``rebuffer2017/A`` 1.829 ns                      73.0%     ``rebuffer2014/A`` 1.714 ns        68.3%
10  ``_17450_/A`` 1.814 ns                           72.3%     ``_16335_/A2`` 1.702 ns            67.9%
=== ================================================ ========= ================================== =========

Every limit is 2.507 ns. The worst loads are 79.3% (partition) and 88.1%
(top) of their limits at r22, and 86.5% (``hold5587/X``) and 81.7%
(``u_quad_sw/prj_sum[142]``) at r23, all inside the 90% that the load
margin leaves. The partition's slews rose by about 0.14 ns at the top of
the list, because its layout changed with the spare cells, and stay within
the margin. ``make check-margins`` failed on the r22 top (99.3%, exit 1)
and passes on both levels of r23.

The project's own checks
------------------------

All ran in the same ``make signoff`` and passed:

=================================== ============================= ============================
Check                               rosario_quad                  rosario_bie
=================================== ============================= ============================
Utilization at placement            63.3% (63 +- 3)               62.5% (62 +- 3)
Channels                            \-                            24.96 um vertical, 22.68 um
                                                                  horizontal (at most 25)
Insertion and skew, slow, the level 2.147 and 0.175 ns            3.554 and 0.347 ns
alone, before routing
Hold cells of cell area             0.77%                         0.47%
Scan wire of routed wire            4.67%                         4.23%
Final utilization                   64.4%                         65.8%
Worst slew and load of their limits 65.5% and 86.5%               75.3% and 81.7%
Flow's own setup and hold           +0.448 and +0.009 ns          +0.491 and +0.051 ns
Equivalence of the final netlist    proved in 33 s                proved in 8 s
=================================== ============================= ============================

Flat timing, both final netlists with their extracted wires, in all four
modes: setup +0.448 ns at the slow corner, hold +0.051 ns at the fast
corner, and 3.680 ns of insertion with 0.459 ns of skew at the slow corner
(1.534 and 0.155 ns at the fast corner). The scan chain list holds 8
chains of 2,072 to 2,077 flops, 16,583 scan flops and 33 lockup latches;
the scan shift simulation loaded a pattern that differs at every position
and checked every flop and latch against its place in the list after each
of 15 loads (265,328 flop values, 0 failures). The gate-level BIST runs
from the TAP, on the top's final netlist with the partition's in all four
places, passed all 8 runs: with the kit's bank model all 18 fail bits read
0, 10,331 ``clk`` cycles from the start to the done bit that the poll
sees, and the five runs with failing banks gave each of the 18 banks its
own pattern of fail bits. The fault runs failed, as they must, on all 7 bad
inputs, among them copies with two partitions' and two banks' fail bits
swapped. The four-state reset simulation left 0 of 6 control outputs
unknown, in RTL and in the netlists. The IR sum at 1.25 times each level's larger power is
0.710% (0.031% partition, 0.678% top), against 2%. The hand-off holds 27
files.

Spare cells
-----------

Each partition holds 9 groups of 15 cells (135 cells, 2,515 µm²) and the
top 8 groups (120 cells, 2,235 µm²), 660 cells in all, placed by the flow,
fixed and kept out of the chains and of every repair. The chain list's
coverage check found every scan flop and latch on a chain and passed by
the 27 sequential spare cells of the partition and the 24 of the top, none
of which is on a chain. Utilization at placement rose from 63.1% to
63.3% (partition) and from 62.3% to 62.5% (top).

Not run
-------

DRC density is not checked by the sign-off command, and the kit's extra
DRC rules are not run at this size. The partition's BIST bench runs only
in coverage and mutants, not at gate level.
