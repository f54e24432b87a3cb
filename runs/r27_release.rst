r27: release 1.1, the 125 MHz part from a clean checkout
========================================================

A fresh clone of commit 015ed10 with an empty build folder ran
``make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release`` on 15 cores, beside
run r26. It took 11,737 s, slower than r24 because it shared the machine,
and ended with exit 0::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: every level and check passed

The record check compared each level with the rows of ``runs/signoff.csv``
from run r23 and passed, and ``make check-layouts-1.0`` found both GDS
equal to release 1.0's, dates aside. The grade's release run was not made
with it; run r28 later released both parts from one commit.
