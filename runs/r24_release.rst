r24: release 1.0 sign-off from a clean checkout
===============================================

A fresh clone of commit 87be6c7, with an empty build folder, ran
``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release`` on 15 cores. It
built both levels from the RTL, ran the whole sign-off of each level with
the release bars, then every check of the project's own, and wrote the
hand-off views. It took 5,046 s and ended with exit 0::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: every level and check passed

The record check compared each level's figures with ``runs/signoff.csv``
from run r23 and passed, so the layouts and figures of r23 stand for the
release (the flow is deterministic with its thread count pinned). The
lock check had no copy of the limits to compare in the clone; the working
checkout's ``signoff lock`` passed (2 of 2 files). Both levels passed the
outline goals. Sign-off noted that the kit's extra DRC rules are not run
for a release of over 10,000 cells, and that density is not checked.

The commits after 87be6c7 change only documents: the README, this record
and the design review.

CI from an empty build folder
-----------------------------

``.ci/run`` in a fresh clone of e1bed5f (whose sources equal those of
87be6c7 but for the two layout pictures) passed in 2,467 s: the layout lane
in 669 s, the partition's design checks in 1,745 s and the top's in
2,467 s, 24 layout steps and 3 lanes.
