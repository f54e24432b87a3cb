r33: release 1.3's layouts, record run with the fill
====================================================

What was run
------------

Two fresh clones of commit 2374870, each with an empty build folder and a
copy of the locked specification beside it, ran side by side on 15 cores:

- ``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``, the 125 MHz
  part (6,953 s);
- ``make signoff GRADE=133 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``, the
  133 MHz grade (6,978 s).

Each built both levels from the RTL with the bank keep-outs and the ECO's
hold target raised by the fill's hold loss (commits 12151a0 and fc501e5),
ran the whole sign-off of both levels, and every check of the project's
own, with ``make fill-checks`` beside the levels. ``runs/signoff.csv`` was
renewed from these runs (commit 68a4590): the 125 MHz rows from the first
clone and the grade's from the second.

Sign-off
--------

::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rosario_quad_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie_133: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that writes the record. The
lock check ran and passed at all four levels. Each drc report reads "ran
862 KLayout rules" and carries no note that the kit's extra rules were
left out, so this whole run without ``--release`` ran them, at all four
levels, with no marker (2,202, 2,363, 2,579 and 2,275 s). The release run
of 1.2 (r31) noted at both levels that the extra rules were not run, as
the command does for a ``--release`` of over 10,000 cells. Sign-off's drc
and lvs passed on the GDS with the bank keep-outs at all four levels.

================================ ============ ============ ================ ================
Figure (sign-off)                rosario_quad rosario_bie  rosario_quad_133 rosario_bie_133
================================ ============ ============ ================ ================
Setup slack, slow corner, OCV    +0.556 ns    +0.299 ns    +0.221 ns        +0.300 ns
Hold slack, fast corner          +0.060 ns    +0.060 ns    +0.078 ns        +0.055 ns
Cell area                        446,607 µm²  420,859 µm²  458,468 µm²      429,113 µm²
Power on BIST (sign-off)         41.74 mW     203.28 mW    43.88 mW         214.31 mW
================================ ============ ============ ================ ================

Against release 1.2 (r30), hold at the fast corner rose from +0.030 and
+0.048 ns (125 MHz) and +0.050 and +0.035 ns (grade). The tops' setup fell
from +0.592 and +0.625 ns to about +0.30 ns: the top's clock tree, built
anew on the partition's new views, reaches the reference banks' capture
gates about 0.25 ns earlier at 125 MHz (capture clock at 10.655 ns against
10.908 ns in release 1.2, the bank's clock pin at 2.852 against 2.945 ns),
and the reference bank reads bind (+0.294 ns); at 133 MHz the top's worst
path, +0.291 ns by level, lies in none of the named path classes, and the
tree's change there was not traced. Both stay met.

Own checks
----------

``make signoff`` ended with ``signoff: failed: fill-checks`` in both
clones, and every other check passed. The fill checks failed only on
``make density``: the window rules of Metal2 to Metal5 failed (below), and
commit 68a4590 then put them in ``signoff/pending``.

============================== ======================== ========================
Check                          125 MHz                  133 MHz
============================== ======================== ========================
Flat setup, slow               +0.294 ns                +0.222 ns
Flat hold, fast                +0.061 ns                +0.033 ns (shift)
Flat insertion / skew, slow    3.126 / 0.482 ns         3.457 / 0.625 ns
Hold cells (check-routed)      0.68% and 0.81%          0.80% and 1.67%
Slew / load margins            65.2/86.5%, 78.4/87.7%   79.7/74.3%, 71.8/86.7%
IR drop sum                    0.664%                   0.698%
Partition workload power       24.09 mW                 25.81 mW
Scan chain spread              0.26% and 0.24%          0.26% and 0.24%
============================== ======================== ========================

Fill
----

The representative fill (``make fill``, 2,725 and 2,784 s of filler under
the load of the sign-off beside it) covers the die as given in the
integration notes; ``make check-bank-fill`` found the 18 banks and no fill
inside them on Metal1 to Metal4 in both parts, and ``make bank-fill-fault``
saw it fail on the copy without markers. ``make fill-timing`` passed in
both parts: every setup and hold slack non-negative with the fill. The
tables by path class are in the Rosario-BIE floorplan, section Fill, and
the largest hold losses at an endpoint under 0.2 ns were 0.011 ns
(partition), 0.006 ns (top) and 0.007 ns (flat) at 125 MHz, and 0.006,
0.010 and 0.018 ns in the grade.

Density
-------

``make density`` (the kit's deck, 1,139 and 1,144 s) on each part's
filled copy: the global figures and shortfalls are in the integration
notes, section Fill and density. The 800 µm window rules of Activ and
Metal1 passed; those of Metal2 to Metal5 failed in 27, 24, 18 and 28
windows (125 MHz) and 29, 22, 16 and 29 (grade). Two more attempts were
measured on the 125 MHz layouts, outside ``make``:

#. The same filler on a copy without the bank keep-outs (the metal-only
   copy of ``make bank-fill-fault``, with the kit's deck run by hand):
   27, 24, 18 and 28 windows, the same, so the keep-outs are not the cause.
#. A denser fill of the project's own, ``scripts/dense_metal_fill.drc``
   (2 µm squares on a 2.6 µm pitch, 0.6 µm from each layer's metal, kept
   out of the markers) on the unfilled top, put in by
   ``scripts/dense_fill_merge.py``, then the kit's deck: 14, 11, 4 and 6
   windows under 25% on Metal2 to Metal5 (and one on Metal1, which this
   fill leaves empty).

The four window rules stay in ``signoff/pending`` with these figures.
