r22: whole sign-off passes at both levels
=========================================

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` ran at commit
203a420 on the layouts that the flow of 27c13c9 builds (the later commits
changed only the benches, the sign-off configuration's extra bench and the
IR script). It runs the whole sign-off of the partition, then of the top,
then every check of the project's own, and writes the hand-off views. The
whole runs wrote ``runs/signoff.csv``.

Sign-off
--------

Both levels passed every check, in the func, shift, capture and bist
modes at the slow, typical and fast corners::

    SIGNOFF PASS rosario_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: frozen, rebuilt, faults, record

The checks that do not apply are those that the configurations leave
empty (no frozen database, no committed view to rebuild, no planted
fault), the partition's levels and goals (it holds no hardened block), and
record, which wrote the figures instead of comparing them.

============================= ============ ============
Figure                        rosario_quad rosario_bie
============================= ============ ============
Setup slack, slow (ns)        +0.459         +0.521
Hold slack, fast (ns)         +0.020         +0.061
Setup slack in shift, slow    +15.251        +4.308
Clock latency (ns)            2.039         3.266
Clock skew (ns)               0.211         0.295
Power (mW)                    46.54         222.73
IR drop                       0.021%         0.526%
Cell area (µm²)               440,012         417,659
Wire length (mm)              1,410         2,409
Lines, branches covered       99.9%, 99.5%         99.5%, 98.9%
Mutants, all and control      30 of 30, 19 of 20         29 of 30, 16 of 20
============================= ============ ============

The partition's power is that of the workload run, the top's that of the
BIST run with each partition counted at its own workload power. Excerpts
of the reports::

    pass setup/func/slow_1p08V_125C | 0.45919 ns (at least 0), u_bank2.u_macro/A_DOUT[62] to bank_captured[190]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C | 0.020339 ns (at least 0), ref_entry[9] to ref_entry_pin[9]$_DFF_P_/D
    pass drop/VDD | 0.021417 % (at most 0.6), 0.257 mV at _23843_ (356.161, 472.92)
    (partition)

    pass setup/func/slow_1p08V_125C | 0.52117 ns (at least 0), u_refstore.u_bank0.u_macro/A_DOUT[23] to u_refstore.bank0_capture[23]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C | 0.060896 ns (at least 0), u_result_queue.g_entry[22].word[0]$_DFF_P_/Q to u_result_queue.g_entry[18].word[0]$_DFF_P_/SCD
    pass slew/func/slow_1p08V_125C | 0 pins over; worst rebuffer1789/A 2.472 ns (at most 2.507)
    pass drop/VDD | 0.46842 % (at most 1), 5.62 mV at u_quad_ne (2374.81, 1864.78)
    PASS  drc          3 of 3 items passed, 817 s
    PASS  levels       1 of 1 items passed, 0 s
    (top)

The project's own checks
------------------------

All ran in the same ``make signoff`` and passed:

=================================== ============================= ============================
Check                               rosario_quad                  rosario_bie
=================================== ============================= ============================
Utilization at placement            63.1% (63 +- 3)               62.3% (62 +- 3)
Channels                            \-                            24.96 um vertical, 22.68 um
                                                                  horizontal (at most 25)
Insertion and skew, slow, the level 2.233 and 0.240 ns            3.568 and 0.298 ns
alone
Hold cells of cell area             0.65%                         0.73%
Scan wire of routed wire            4.70%                         4.29%
Flow's own overflow, DRC, setup,    0, 0, +0.460, +0.017 ns       0, 0, +0.501, +0.063 ns
hold
Equivalence of the final netlist    proved in 22 s                proved in 3 s
=================================== ============================= ============================

Flat timing, both final netlists with their extracted wires, gave the
same figures in all four modes except shift setup: setup +0.460 ns and
hold +0.190 ns at the slow corner, hold +0.063 ns at the fast corner, and
3.669 ns of insertion with 0.431 ns of skew at the slow corner (1.527 and
0.164 ns at the fast corner). The scan shift simulation passed all 8
chains (2,072 to 2,077 flops, 16,583 flops checked, 0 failures). The
four-state reset simulation left 0 of 6 control outputs unknown, in RTL
and in the netlists. The IR sum at 1.25 times each level's larger power
is 0.707% (0.029% partition, 0.678% top), against 2%. The hand-off holds
24 files.

Each of these checks was also run on a bad input and failed: the routed
check with the hold-cell limit tightened to 0.5% (0.65% MISS, exit 1) and
on a missing database; the floorplan check on the unplaced floorplan
(24,304 cells unplaced, 8 broken chains) and on the partition's layout
judged as the top (aspect 1.135, 4 banks); the clock check on the
partition before its tree (insertion 19.9 ns MISS); the IR script on the
hand-written cases of ``make test-check-ir`` (11 of 11 behave as
expected), among them a top report that counts no partition power.

Surviving mutants
-----------------

The partition leaves mutant 94 (``run_end`` never reset), and the top
leaves 27, 91, 97, 107 and 112. ``doc/design_review.rst`` gives the
argument for each. The partition's BIST bench caught the partition's
mutants 91, 92 and 108, which survived r21. The top's 112 (a partition's
compare enable stuck at 0) stays, because the top's mutants live in the
top's flattened RTL, which the partition bench does not instantiate, and
the kit's bank model never fails a compare. Counted by the main bench
alone, as at a release, the partition catches 100% and 80% and the top
96.7% and 80%.

Not run
-------

DRC density is not checked by the sign-off command. The partition's BIST
bench runs only in coverage and mutants, not at gate level.
