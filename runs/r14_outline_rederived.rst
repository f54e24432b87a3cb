r14: outlines derived again from the placed area
================================================

Both levels were taken from synthesis to the final database with the
outlines derived again, from the sources of commit 0777e2a and the
uncommitted flow. The floorplan check had measured 59.3% in the partition
and 58.8% in the spine (r12), because sharing the bank capture registers
with BIST took registers out of both levels after their outlines were set.

Derivation
----------

The check measures utilization at placement, so the new outlines are sized
from the placed cell area of r12 and not from synthesis with an allowance
for the tree and repair. The partition's core must hold 420,070 µm² of
cells and 600,410 µm² of banks at 63%, and the spine 380,908 µm² of cells
and 300,205 µm² of banks at 62%. The partition's height was then set so
that the die is 4:3, and each size was rounded to the site and row grid.
The derivation is written out in the floorplan document.

=============================== ===================== =====================
Size (µm)                       r12                   r14
=============================== ===================== =====================
Partition                       1,396.32 x 1,232.28   1,356.00 x 1,194.48
Spine width                     465.60                455.52
Die                             3,348.48 x 2,525.04   3,257.76 x 2,449.44
Die area                        8.45 mm²              7.98 mm²
Aspect                          1.3261                1.3300
=============================== ===================== =====================

Margins, channels, the bank pin channel, the grid pitches, the pin order
and the partition orientations are unchanged.

First run
---------

The partition went through every stage, but the top's clock tree stage
stopped on the bank clock slew::

    figure bank_clock_slew_ns               0.332
    Error: cts.tcl, 21 a bank clock pin has a slew of 0.332 ns, over the cap of 0.15 ns

Both reference banks hung on one leaf buffer (``sg13g2_buf_16``) that the
tree builder had put halfway up the spine, at (1,587.8, 1,220.9) µm, while
the banks' clock pins lie at y = 405 and 2,033 µm. The leaf drove
0.298 pF of wire. In r12 each bank had a ``sg13g2_buf_4`` leaf beside its
own pin. Nothing in the flow bounded the span of a leaf cluster, and the
shorter spine changed the tree builder's choice.

Fix
---

The tree is now built with every leaf cluster within 100 µm
(``cts_cluster_diameter``) at both levels. Each reference bank then gets a
leaf of its own beside its pin, and the bank clock slew is 0.059 ns at the
top and in the partition. The bound splits more clusters than the two
banks, so the top's tree has 1,273 buffers against 1,070 in r12, and the
partition's 745 against 733.

Results
-------

Timing is the flow's own, at the slow corner in func mode. It is estimated
from the placement up to the clock tree and extracted after routing.

=================================== ============== ============== ============== ==============
Figure                              Partition r12  Partition r14  Top r12        Top r14
=================================== ============== ============== ============== ==============
Utilization at placement            59.3%          63.0%          58.8%          62.0%
Setup WNS, placed (ns)              +0.123         +0.222         +0.319         +0.322
Hold WNS, placed (ns)               -0.438         -0.431         -0.543         -0.579
Setup WNS after the tree (ns)       +0.523         +0.530         +0.503         +0.328
Setup WNS, routed (ns)              +0.538         +0.523         +0.650         +0.662
Hold WNS, routed (ns)               +0.015         +0.042         +0.073         +0.035
Setup TNS, every stage (ns)         0.000          0.000          0.000          0.000
Global route overflow               0              0              0              0
Router violations                   0              0              0              0
Routed wirelength (mm)              1,386          1,374          2,414          2,490
Cells, placed                       27,468         27,425         15,920         16,039
Cells, routed                       28,648         28,782         20,340         21,024
Cell area, placed (µm²)             420,070        419,747        380,908        381,236
Cell area, routed (µm²)             438,352        439,930        420,478        430,292
Hold cells, share of routed area    0.80%          0.82%          1.36%          2.58%
Insertion delay, slow (ns)          1.965          2.322          3.769          4.201
Skew, slow (ns)                     0.218          0.231          0.370          0.442
=================================== ============== ============== ============== ==============

The hold share is the area of the hold cells left in the final database.
The checks on the r14 databases (``make check-floorplan``,
``make check-clocks`` and ``make check-flow``) all passed::

    check: utilization_pct                    63.0           ok (63.0 +- 3.0)
    check: aspect                             1.3300         ok (4:3 within 1%)
    check: utilization_pct                    62.0           ok (62.0 +- 3.0)
    check: insertion_slow_ns                  4.201          ok (at most 5.1)
    check: skew_slow_ns                       0.442          ok (at most 0.8)
    check-flow: flow.rosario_bie.hold        0.035      ok (hold slack not negative)

The stages of one pass took 1 s (floorplan), 6 s (placement), 15 s (clock
tree), 13 s (routing), 11 s (final database and GDS) and 11 s (views) in
the partition, and 1, 6, 14, 60 and 10 s at the top, 2 min 48 s in all
with synthesis.

Rerun on commit dd2f95f
-----------------------

The same flow was run again on the sources of commit dd2f95f, which changed
the partition's coefficient slots, the result queue's gated registers and
the constraints. Its checks passed as well:

=================================== ============== ==============
Figure                              Partition      Top
=================================== ============== ==============
Utilization at placement            63.0%          62.1%
Setup WNS, placed (ns)              +0.332         +0.342
Setup WNS after the tree (ns)       +0.576         +0.542
Setup WNS, routed (ns)              +0.539         +0.668
Hold WNS, routed (ns)               +0.058         +0.091
Overflow, router violations         0, 0           0, 0
Cells, routed                       28,666         20,972
Cell area, routed (µm²)             438,575        429,171
Hold cells, share of routed area    0.98%          2.44%
Insertion delay, slow (ns)          2.319          4.285
Skew, slow (ns)                     0.179          0.378
=================================== ============== ==============

Open
----

The top's hold cells come to 2.58% of its cell area (2.44% on dd2f95f),
over the 2% target and against 1.36% in r12. Each stage stays under 2% on
its own (0.99% at the tree and 1.65% on the global routes), so the flow
does not stop. Most of the added cells lie on scan paths between the
result queue's entries
(5,786 µm², 2,549 µm² in r12) and at the combiner's inputs from the
partitions (3,981 µm², 2,052 µm² in r12). Both kinds of path met hold
before repair and were padded up to the 0.1 ns margin. For example, the
chain runs from ``entry_word[32][29]`` to ``entry_word[36][7]``, whose
clocks come through different entry gates 0.15 ns apart. The margin was
set for the paths into the banks, so applying it to the banks alone, or
keeping each chain segment under one clock gate, are the candidates.

Not checked: the shift, capture and bist modes, the fast corner for setup,
sign-off's extraction, IR drop, DRC and LVS of the GDS, and the equivalence
proof of the new netlists. The bench was not rerun, because no source
changed.
