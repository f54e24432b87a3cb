r34: release 1.3, both parts from one clean checkout
====================================================

What was run
------------

Two fresh clones of commit 68a4590, each with an empty build folder and a
copy of the locked specification beside it, ran side by side on 15 cores:

- ``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``, the 125 MHz
  part;
- ``make signoff GRADE=133 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``, the
  133 MHz grade.

Neither run's total time was kept: the machine that held both build
folders and their logs was replaced before the 125 MHz run had finished
its own checks. This run is therefore not the release; run r35 (commit
34fc79a) is.

Each built both levels from the RTL, ran the whole sign-off of both levels
with the release bars, ``make fill-checks`` beside them, and then every
check of the project's own in the Makefile's order. Commit 68a4590 holds
the rows of ``runs/signoff.csv`` that run r33 wrote with ``--record`` from
the sources of 2374870, and the pending rows of the density windows. The
commits between them change no input of a layout stage: they add the hold
cells' check (``make hold-cells``, dropped after the release as a narrower
copy of check-routed's), trim the timing table's header, let the density
report read the pending list and the density target judge the deck's run
by its end line, and add tests and documents.

Sign-off
--------

Both runs ended with exit 0 and ``signoff: every level and check passed``::

    SIGNOFF PASS rosario_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rosario_quad_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie_133: 31 passed; not applicable: frozen, rebuilt, faults

The lock check ran and passed at all four levels, against the locked copy
beside each clone, and the record check passed at all four (21 items at
each partition, 22 at each top) against run r33's rows. Each drc report
notes that the kit's extra rules were not run, since this is a release of
over 10,000 cells; run r33 ran them. The layouts equal run r33's by
digest (``runs/release_1.3_layouts.txt``), so run r33's figures stand for
the release.

Own checks
----------

In the grade's run every own check before the fill lane passed, and
``make fill-checks`` failed: the timing with fill stopped while
extracting a partition copy, because the script extracted the corners of
one copy in parallel sessions that wrote one file (``nominal.spef``) at the
same time. It was a fault of the script, not a slack. Commit 34fc79a
extracts the corners of each copy one after another; ``make fill-checks
GRADE=133`` run again at 34fc79a on this run's grade build passed the
timing with fill with run r33's figures, and its density run was cut off
with the machine.

In the 125 MHz run the timing with fill passed, and the Makefile's own
checks were still running (the power runs) when the machine was
replaced; their result is not known.

Since neither run ended with every own check passing, release 1.3 was run
again from clean clones of 34fc79a (run r35).
