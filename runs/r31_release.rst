r31: release 1.2, both parts from one clean checkout
====================================================

What was run
------------

Two fresh clones of commit 7027632, each with an empty build folder and a
copy of the locked specification beside it, ran side by side on 15 cores:

- ``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``, the 125 MHz
  part (5,227 s);
- ``make signoff GRADE=133 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``, the
  133 MHz grade (5,231 s).

Each built both levels from the RTL, ran the whole sign-off of both levels
with the release bars, and then every check of the project's own in the
Makefile's order. Commit 7027632 holds the rows of ``runs/signoff.csv`` that
run r30 wrote with ``--record`` from the sources of 44b5ce0; the commits
between them change only scripts that no build step runs (the timing
classes and the power groups), the tool include's power timer and CI.

Sign-off
--------

Both runs ended with exit 0 and ``signoff: every level and check passed``::

    SIGNOFF PASS rosario_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rosario_quad_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie_133: 31 passed; not applicable: frozen, rebuilt, faults

Every report carries the release mark and lists no check left unrun. The
lock check ran and passed at all four levels, against the locked copy
beside each clone. The record check passed at all four levels (21 items
at each partition, 22 at each top) against run r30's rows.

================================ ============ ============ ================ ================
Figure (sign-off)                rosario_quad rosario_bie  rosario_quad_133 rosario_bie_133
================================ ============ ============ ================ ================
Setup slack, slow corner, OCV    +0.542 ns    +0.592 ns    +0.230 ns        +0.625 ns
Hold slack, fast corner          +0.030 ns    +0.048 ns    +0.050 ns        +0.035 ns
Power of the sign-off run (BIST) 41.73 mW     203.55 mW    43.88 mW         214.21 mW
Static IR drop (BIST)            0.018%       0.479%       0.019%           0.504%
Cell area                        446,145 µm²  420,618 µm²  457,924 µm²      430,922 µm²
Image cycles (bench)             35,902       35,902       35,902           35,902
================================ ============ ============ ================ ================

The figures equal run r30's, and so do the layouts: the digests of the four
GDS in ``runs/release_1.2_layouts.txt`` match those of run r30's builds.

Checks of the project's own
---------------------------

Every step of the Makefile's list passed in both runs::

    check: workload_power_mw 24.09        ok (at most 30.2 mW, 48.2% below release 1.1's 46.53 mW)
    check: workload_power_mw 25.81        ok (at most 32.3 mW, 48.0% below release 1.1's 49.67 mW)
    check: ir_drop_sum_pct                    0.664          ok (at most 2.0, 7.97 mV)
    check: ir_drop_sum_pct                    0.698          ok (at most 2.0, 8.37 mV)
    hold_fault: PASS, both benches fail with the held bit never cleared

The equivalence proofs of both final netlists, the scan shift against the
chain list (2,092 to 2,097 flops), the gate-level BIST from the TAP on all
five final netlists with its 7 faulty inputs failing, the four-state reset
on RTL and netlists, the read suppression bench with seeds 1 to 4, flat
timing in four modes (fast hold +0.046 ns and +0.033 ns), the tap currents
and the hand-off (27 files) passed in both parts.

Not run or not checked
----------------------

- ``.ci/run`` was not run at this commit. After the release, from clean
  clones with an environment cleared but for ``PATH``, ``PDK_ROOT``,
  ``FLOW_HOME`` and ``PYTHON_EXE`` and a home that does not exist, it
  failed at af17508 and passed at 33d015d. At af17508 the hold bench's new
  capture probe (026e5d2) was bound to the ``bie_clock_gate`` wrapper,
  which sign-off's mutant runs flatten away, so with no mutant on the bench
  failed there::

      error run: with no mutant on, run seed=1 of rosario_quad_hold_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 3288.0 ns: cycle 411: bank 0 capture gate stayed shut after  a read of the bank

  Commit 33d015d binds the probe to the ``sg13g2_slgcp_1`` cell instead,
  and ``.ci/run`` then ended with exit 0 in 1,549 s: ``ci: 3 lanes and 27
  layout steps passed``.
- The two mutants that survive at the top in the new logic (96 and 112,
  run r30) had no better test at this commit. Commit 026e5d2, after the
  release, adds checks to the partition's hold bench that fail on both
  changes (``make hold-fault``); the top's mutant runs do not run that
  bench, so they would still count both as survivors there.
