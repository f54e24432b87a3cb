r36: the block's metal fill on release 1.3's layouts
====================================================

What was run
------------

The block's own metal fill (``scripts/metal_fill.py``, commit e79134f) was
drawn on the released layouts of release 1.3 (run r35's build folders of
commit 34fc79a), both parts, before any flow setting changed. Squares are
0.42 µm apart on Metal2 to Metal5 (2.42 µm squares first, 1 µm squares in
what is left, 0.42 µm from the layer's metal), and Metal1 keeps the kit's
batch spacing of 1.5 µm. Each part's fill was then checked window by
window (``scripts/check_windows.py``), placed in a scratch copy of the top
with the kit's filler run after it on the metal layers only
(``--no-activ``), and timed by ``scripts/fill_timing.sh``: setup and hold
with the fill tied to ground, hold also with the fill on the clock nets
only.

One tile first
--------------

One 800 µm tile in the middle of the 125 MHz top, x 1,200 to 2,000 µm and
y 800 to 1,600 µm, where the spine meets the partitions, was drawn first,
carried into a copy of the top's database as special wires of VSS and
extracted at the slow corner:

================================ ========== ================
Step                             Time       Peak memory
================================ ========== ================
Fill, 4 workers                  18.7 s     0.22 GB
Into the database, 154,778 boxes 0.8 s      0.16 GB
Extraction, slow corner          2.6 s      0.39 GB
================================ ========== ================

From that, the whole die is drawn in one run, cut into 200 µm tiles that
the workers share, and carried into one database per level: the whole top
took 117 s with 8 workers and 0.37 GB, and the whole timing with fill,
both ways, 271 s a part. No further tiling was needed.

Cause
-----

For each window that the kit's density deck flagged in release 1.3
(``scripts/window_cause.py``), medians over the windows, in percent of the
window. Free for fill is the area at least 0.42 µm from the layer's metal,
1.0 µm from TRANS and outside every marker. 125 MHz:

====== ======= ========= ============= ========== ============ ============= ===============
Layer  Windows Own metal Free for fill Kit's fill Block's fill Own and kit's Own and block's
====== ======= ========= ============= ========== ============ ============= ===============
Metal2 27      15.9%     54.6%         5.0%       17.0%        21.9%         34.8%
Metal3 24      17.5%     53.6%         3.2%       16.5%        21.5%         35.1%
Metal4 18      17.5%     56.7%         4.1%       23.4%        21.8%         39.7%
Metal5 28      11.4%     73.1%         7.1%       33.4%        21.9%         48.9%
====== ======= ========= ============= ========== ============ ============= ===============

133 MHz grade:

====== ======= ========= ============= ========== ============ ============= ===============
Layer  Windows Own metal Free for fill Kit's fill Block's fill Own and kit's Own and block's
====== ======= ========= ============= ========== ============ ============= ===============
Metal2 29      16.0%     54.4%         4.8%       17.0%        22.2%         34.0%
Metal3 22      17.3%     51.6%         3.3%       15.7%        20.7%         34.5%
Metal4 16      17.5%     56.4%         4.5%       23.0%        21.4%         41.2%
Metal5 29      10.8%     75.7%         8.3%       33.5%        21.9%         49.3%
====== ======= ========= ============= ========== ============ ============= ===============

Half or more of each window is free for fill, but the free area lies in
strips between wires. The kit's squares at 1.5 and 2.0 µm spacing cover
only 6 to 11% of it; at 0.42 µm the block's fill covers 29 to 46%.

Windows
-------

Every 800 µm window over the block, stepped by 100 µm from its corner and
flush with its right and top edges (468 windows a layer), with the
block's fill, lowest window in percent:

====== ================== ================== =========================
Layer  125 MHz            133 MHz grade      Kit's filler, 125 MHz (r35)
====== ================== ================== =========================
Metal1 27.92 (1600,1649)  28.81 (1600,1649)  26.70, 0 windows under 25%
Metal2 28.17 (1600,400)   27.58 (1600,400)   15.68, 300 under 25%
Metal3 26.23 (1300,800)   25.59 (1300,800)   16.09, 284 under 25%
Metal4 35.77 (1600,400)   35.72 (1600,300)   16.67, 248 under 25%
Metal5 32.03 (1400,800)   34.07 (1400,800)   15.30, 319 under 25%
====== ================== ================== =========================

The first attempt, squares on the layers that failed, passes every window
in both parts, so the second and third attempts were not started. Bars
along the routing direction in the gaps that no square fits, tried as a
measurement on the grade, raised its lowest Metal3 window from 25.6 to
26.6%. With the fill emptied from the window at (1300,800), the check
fails with 140 windows under 25% (``make windows-fault``).

The kit's filler, run after the block's fill over the 125 MHz copy, added
1,684 µm² on Metal1, 67 on Metal2, 4 on Metal3, 15 on Metal4 and none on
Metal5, so it keeps its spacing from the block's fill. The kit's density
deck on that copy was stopped after 30 minutes on Metal1: the copy then
held the fill as one cell over the whole die, and the deck, which works on
the hierarchy, took over ten times as long on a layer as with the fill
cells placed in the top itself (about one minute), which
``scripts/representative_fill.py`` now does.

Timing with the fill
--------------------

Worst slack over the four modes, in ns; hold fill is with the fill tied to
ground, hold clocks with it on the clock nets only. 125 MHz:

============ =============== ========== ========== ========= ========= =========== ===============
Level        Class           Setup bare Setup fill Hold bare Hold fill Hold clocks Added C, slow
============ =============== ========== ========== ========= ========= =========== ===============
rosario_quad bank reads      +0.556     +0.527     +2.161    +2.161    +2.160      0.067 pF 14.91%
rosario_quad the rest        +0.773     +0.688     +0.074    +0.081    +0.080      22.054 pF 8.72%
rosario_quad all endpoints   +0.556     +0.527     +0.062    +0.062    +0.058      24.245 pF 9.07%
rosario_bie  bank reads      +0.294     +0.259     +2.177    +2.177    +2.176      0.011 pF 4.69%
rosario_bie  spine crossings +0.819     +0.434     +0.180    +0.190    +0.168      5.770 pF 3.84%
rosario_bie  all endpoints   +0.294     +0.259     +0.061    +0.061    +0.060      21.232 pF 4.24%
flat         spine crossings +0.883     +0.550     +0.179    +0.190    +0.183      both levels
flat         all endpoints   +0.294     +0.259     +0.061    +0.061    +0.060      both levels
============ =============== ========== ========== ========= ========= =========== ===============

133 MHz grade:

============ =============== ========== ========== ========= ========= =========== ===============
Level        Class           Setup bare Setup fill Hold bare Hold fill Hold clocks Added C, slow
============ =============== ========== ========== ========= ========= =========== ===============
rosario_quad the rest        +0.222     -0.150     +0.079    +0.086    +0.086      22.469 pF 8.38%
rosario_quad all endpoints   +0.222     -0.150     +0.079    +0.086    +0.086      24.783 pF 8.73%
rosario_bie  ports           +0.313     +0.200     +0.055    +0.062    +0.050      2.927 pF 9.48%
rosario_bie  all endpoints   +0.291     +0.200     +0.055    +0.062    +0.050      22.158 pF 4.31%
flat         ports           +0.465     +0.313     +0.033    +0.033    +0.031      both levels
flat         all endpoints   +0.222     -0.150     +0.033    +0.033    +0.031      both levels
============ =============== ========== ========== ========= ========= =========== ===============

The denser fill adds about 9% capacitance in a partition and 4% at the top,
against 1.5% and 1% with the kit's filler (r33). The grade partition misses
setup with it by 0.150 ns, on the sampler's address path from
``u_sampler.v0[2]`` to ``u_sampler.bank_addr[17]`` (+0.222 ns bare), a
path in no named class. Every other slack stays non-negative. Hold with
the fill on the clocks only is the worse of the two ways, as expected,
and by at most 0.022 ns (the 125 MHz top's spine crossings).

Largest losses, which the ECO now leaves as margin
(``flow/common/settings.tcl``, run r37):

=================== ============= ============================== ============= ==============================
Level               Setup, 125    Hold at an endpoint under      Setup, grade  Hold at an endpoint under
                                  0.2 ns, 125                                  0.2 ns, grade
=================== ============= ============================== ============= ==============================
rosario_quad        0.187 ns      0.023 ns                       0.372 ns      0.027 ns
rosario_bie         0.385 ns      0.015 ns                       0.199 ns      0.017 ns
flat                0.404 ns      0.023 ns                       0.372 ns      0.024 ns
=================== ============= ============================== ============= ==============================

Each hold loss was found with the fill on the clock nets only. The flat
losses fall on the partitions' scan inputs (``u_notch.stage1_data``,
``u_median.feed_slot``) and the top's spine nets, so the partition's and
the top's targets cover them.

Not run
-------

The kit's density deck and its fill rules on these copies were not run to
the end (see Windows); the Activ and GatPoly fill was not drawn, since it
changes neither the metal windows nor the extraction.
