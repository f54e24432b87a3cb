r32: the representative fill on release 1.2's layouts
=====================================================

What was run
------------

Release 1.2's final layouts of both parts (run r31, commit 7027632) were
filled and timed on scratch copies, with the scripts of commit fdd075e:

#. Each level's GDS was merged again with the bank keep-outs
   (``flow/common/merge_gds.py``), and the top's copy got a seal-layer ring
   and the kit's own filler (``scripts/representative_fill.py``): metal
   only for the timing (573 s of filler at 125 MHz), and for the 125 MHz
   part once more on all layers, Activ and GatPoly in 3 x 2 tiles
   (1,362 s). The whole-die run of all layers stopped at 39.6 GB, when
   the machine ran out of memory.
#. One net was extracted three ways (``scripts/fill_probe.tcl``): the
   partition's database bare, with the partition copy ``u_quad_sw``'s fill
   as floating fill shapes, and with the same fill as special wires of
   VSS (``scripts/fill_database.tcl``).
#. ``scripts/fill_timing.sh`` with the fill tied to ground: each partition
   copy extracted with its own fill, the top with its own, both levels and
   flat in four modes at the slow and fast corners, and the same sessions
   without the fill. ``scripts/fill_table.py`` made the tables below.
#. ``scripts/check_bank_fill.py`` on the filled copy, and on a copy filled
   after the markers were taken off (``--strip-keepouts``).
#. Sign-off's drc and lvs (``--only drc,lvs``, whole run, so with the
   kit's extra rules) on the partition's GDS with the markers.

Does the extractor model floating fill?
---------------------------------------

Net ``_00001_`` of the partition (bank 0's read data bit 0 to its capture
buffer) and the sum of all 29,308 nets, nominal extraction:

=================================== ============= ==================
Database                            ``_00001_``   All nets
=================================== ============= ==================
Bare                                1.200 fF      238.646 pF
Fill as floating fill shapes        1.202 fF      240.044 pF
Fill as VSS special wires           1.367 fF      242.318 pF
=================================== ============= ==================

With floating fill every coupling entry of the net stayed exactly as in the
bare extraction and only its ground capacitance moved by 0.6 aF: the
extractor reads the floating shapes as a context that changes the ground
term slightly, not as conductors between neighbours. With the fill tied to
ground, the net's ground capacitance rose from 0.483 to 0.768 fF and its
coupling to the bank's neighbouring pins fell, as shielding does. The
extractor therefore can't model floating fill, and the timing with fill
ties it to ground, the pessimistic case (about 1.5% more capacitance in
the partition, against 0.6% with the floating shapes).

Keep-outs
---------

Sign-off's drc (3 items, 824 s, the extra rules included) and lvs (10
items, 381 s) passed on the partition's GDS with the markers. The top's
run was stopped to free memory for the fill. On the filled 125 MHz copy,
``check_bank_fill.py`` found 18 banks and no fill inside them on Metal1 to
Metal4 (31,133, 133,280, 90,734 and 119,341 shapes there), with 95,496,
5,709 and 7,046 shapes above them on Metal5, TopMetal1 and TopMetal2,
where fill is allowed. On the copy without markers it failed with 6,536
shapes inside the banks (182, 186, 185 and 5,983 on Metal1 to Metal4).

Fill coverage, 125 MHz part
---------------------------

``coverage.txt`` of the all-layer run; drawn and fill in % of the die
(3,257.76 x 2,449.44 µm):

========== ====== ====== =========
Layer      Drawn  Fill   Sum
========== ====== ====== =========
Activ      31.84  3.21   35.05
GatPoly    21.11  1.94   23.05
Metal1     28.14  2.30   30.44
Metal2     18.25  8.41   26.66
Metal3     20.89  6.16   27.05
Metal4     22.06  6.82   28.88
Metal5     13.26  11.51  24.77
TopMetal1  25.66  9.47   35.13
TopMetal2  25.45  12.10  37.55
========== ====== ====== =========

Timing with the fill, 125 MHz
-----------------------------

Worst slack over the four modes (setup mostly at the slow corner, hold at
the fast one), without (bare) and with the fill; partition rows take the
worst of the four copies; capacitance at the slow corner, the partition
copy ``u_quad_sw``:

============ =============== ========== ========== ========= ========= ==============
Level        Class           Setup bare Setup fill Hold bare Hold fill Added C, slow
============ =============== ========== ========== ========= ========= ==============
rosario_quad clock           +4.580     +4.534     +0.363    +0.365    0.308 pF 2.66%
rosario_quad bank reads      +0.542     +0.542     +2.161    +2.161    0.018 pF 3.95%
rosario_quad spine crossings +1.355     +1.346     +0.032    +0.033    0.003 pF 0.28%
rosario_quad scan            +15.151    +15.127    +0.032    +0.033    0.032 pF 2.29%
rosario_quad the rest        +0.771     +0.752     +0.046    +0.062    3.751 pF 1.48%
rosario_quad all endpoints   +0.542     +0.542     +0.032    +0.033    4.112 pF 1.54%
rosario_bie  clock           +0.885     +0.848     +0.415    +0.419    0.414 pF 1.84%
rosario_bie  bank reads      +0.631     +0.632     +2.132    +2.131    0.001 pF 0.43%
rosario_bie  spine crossings +0.799     +0.699     +0.101    +0.101    1.449 pF 0.98%
rosario_bie  ports           +0.764     +0.699     +0.098    +0.105    1.125 pF 3.23%
rosario_bie  scan            +4.291     +4.288     +0.050    +0.054    0.061 pF 3.43%
rosario_bie  the rest        +1.189     +1.150     +0.050    +0.054    1.550 pF 0.53%
rosario_bie  all endpoints   +0.631     +0.632     +0.050    +0.054    4.600 pF 0.92%
flat         clock           +1.058     +1.018     +0.363    +0.365    both levels
flat         bank reads      +0.542     +0.542     +2.132    +2.131    both levels
flat         spine crossings +0.798     +0.762     +0.107    +0.109    both levels
flat         ports           +0.938     +0.864     +0.048    +0.056    both levels
flat         scan            +4.291     +4.288     +0.046    +0.054    both levels
flat         the rest        +0.770     +0.752     +0.046    +0.054    both levels
flat         all endpoints   +0.542     +0.542     +0.046    +0.054    both levels
============ =============== ========== ========== ========= ========= ==============

Timing with the fill, 133 MHz grade
-----------------------------------

============ =============== ========== ========== ========= ========= ==============
Level        Class           Setup bare Setup fill Hold bare Hold fill Added C, slow
============ =============== ========== ========== ========= ========= ==============
rosario_quad clock           +3.864     +3.830     +0.384    +0.384    0.298 pF 2.63%
rosario_quad bank reads      +0.401     +0.401     +2.065    +2.064    0.019 pF 2.99%
rosario_quad spine crossings +0.772     +0.742     +0.049    +0.056    0.045 pF 1.66%
rosario_quad scan            +15.166    +15.158    +0.049    +0.056    0.060 pF 4.53%
rosario_quad the rest        +0.230     +0.155     +0.102    +0.105    3.927 pF 1.47%
rosario_quad all endpoints   +0.230     +0.155     +0.049    +0.056    4.349 pF 1.53%
rosario_bie  clock           +0.604     +0.573     +0.559    +0.559    0.412 pF 1.56%
rosario_bie  bank reads      +0.642     +0.654     +1.985    +1.980    0.004 pF 1.20%
rosario_bie  spine crossings +1.011     +0.993     +0.138    +0.140    1.625 pF 1.07%
rosario_bie  ports           +0.604     +0.573     +0.033    +0.032    1.204 pF 3.79%
rosario_bie  scan            +4.309     +4.302     +0.033    +0.032    0.099 pF 5.80%
rosario_bie  the rest        +1.570     +1.499     +0.140    +0.144    1.671 pF 0.56%
rosario_bie  all endpoints   +0.604     +0.573     +0.033    +0.032    5.015 pF 0.98%
flat         clock           +0.758     +0.718     +0.384    +0.384    both levels
flat         bank reads      +0.401     +0.401     +1.985    +1.980    both levels
flat         spine crossings +1.013     +0.999     +0.137    +0.140    both levels
flat         ports           +0.758     +0.718     +0.033    +0.032    both levels
flat         scan            +4.309     +4.302     +0.033    +0.032    both levels
flat         the rest        +0.230     +0.155     +0.102    +0.105    both levels
flat         all endpoints   +0.230     +0.155     +0.033    +0.032    both levels
============ =============== ========== ========== ========= ========= ==============

The partition has no chip ports, so its ports row is empty and its own
ports count as spine crossings. Every slack stays positive with the fill.
Setup loses up to 0.100 ns (the 125 MHz top's spine) and 0.075 ns (the
grade partition, +0.230 to +0.155 ns). The worst hold slack of each level
hardly moves, since the fill tied to ground slows launch and capture alike
and adds more to long data wires than to the short paths that bind hold.

Hold loss by endpoint
---------------------

Endpoint by endpoint (``hold_endpoints.txt`` of each session), the largest
drop of hold slack:

============ ===================== ======================= =======================
Part         Level                 Endpoints under 0.2 ns  Endpoints under 0.5 ns
============ ===================== ======================= =======================
125 MHz      partition             0.011 ns                0.037 ns
125 MHz      top                   0.008 ns                0.061 ns
125 MHz      flat                  0.008 ns                0.026 ns
133 MHz      partition             0.008 ns                0.017 ns
133 MHz      top                   0.007 ns                0.022 ns
133 MHz      flat                  0.007 ns                0.022 ns
============ ===================== ======================= =======================

The loss grows with the path: the 0.061 ns is at the top's ``scan_out[3]``
in functional mode, from +0.312 to +0.250 ns. A first ECO with its hold
target raised by the losses under 0.5 ns (0.037/0.061 ns and
0.017/0.022 ns) made the 125 MHz top's hold cells 2.44% of its cell area,
over the 2% limit, and left a partition driver at 98% of its load limit
after three rounds. The ECO's target is therefore raised by the losses
under 0.2 ns, the band of every endpoint that the repair pads: 0.011 ns
(partition) and 0.009 ns (top) at 125 MHz, 0.008 and 0.007 ns in the grade
(commit fc501e5), and the ECO runs the load repair again after the hold
repair.
