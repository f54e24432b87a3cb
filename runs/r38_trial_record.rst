r38: release 1.4's sources, a record run that found two faults
===============================================================

What was run
------------

Two fresh clones of commit 5d76484, each with an empty build folder and a
copy of the locked specification beside it, ran side by side on 15 cores:
``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` (125 MHz) and
``make signoff GRADE=133 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` (grade).
Two earlier starts of the same runs, from 2d6483f and 01ee1ed, were
stopped within 20 minutes for the faults of the fill checks that 01ee1ed
and 5d76484 fixed (the fill rules' report name, and the fill lane started
before the metal fill was written).

This run is not the record: ``runs/signoff.csv`` was not renewed from it.

Sign-off
--------

::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_quad_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  crossings    18 of 19 items passed, 184 s   (rosario_bie)
        fail synchroniser/u_control.u_registers.acknowledge: ... stage 1 of 2
        (u_control.u_apb_slave.u_interrupt_sync.stage1) must feed one flip-flop of its own clock and
        nothing else, and feeds scan_lockup_0_1, u_control.u_apb_slave.u_interrupt_sync.stage2

The tops' sign-off had not ended when this record was written, 3 h after
the start: at ``rosario_bie`` every group that had ended passed except
crossings, and at ``rosario_bie_133`` every group that had ended passed,
crossings, routing and drc included.

The ECO's margins changed the partition's views, so the 125 MHz top placed
anew, and the top's scan stitching walked its other-clock flops in an
order that put the interrupt synchronizer's first stage before the
lockup latch into the clk band. Commit cce5fd7 swaps such a first stage
with the nearest earlier flop of its clock. Rebuilt in the working folder,
the 125 MHz top then passes crossings, keeps every slack non-negative with
the fill (flat +0.461 ns setup, +0.049 ns hold) and has 1.33% hold cells;
the grade's stitching swaps nothing and its layouts equal this run's by
digest.

Fill checks
-----------

================================ ======================== ========================
Check                            125 MHz                  Grade
================================ ======================== ========================
Metal fill (``make metal-fill``) drawn, 386 s             drawn
Windows (``make check-windows``) pass, lowest 26.22%      pass, lowest 25.75%
Windows fault                    fails, 140 windows       fails, 142 windows
Bank keep-outs                   none inside the banks    none inside the banks
Bank keep-out fault              fails, 325,822 shapes    fails, 330,579 shapes
Kit's fill tables                pass, no marker          pass, no marker
Kit's whole deck on the fill     not ended when written   not ended when written
Density deck                     every window rule passes every window rule passes
Timing with fill                 failed on the links      failed on the links
================================ ======================== ========================

The density deck's global figures: Activ 35.06% and 35.38%, Metal1 31.81%
and 32.08%, Metal2 to Metal5 38.5 to 53.8%.

The kit's filler, with Activ and GatPoly in 3 x 2 tiles, took 3,960 s on
the 125 MHz copy and added 1,674, 68, 4, 13 and 0 µm² on Metal1 to Metal5
over the block's fill.

The timing with fill failed in the lane: the links to the partition copies'
clock-only wires were relative, so the flat clock-only sessions could not
read them. Commit f3c3d44 fixes the links. The clones were patched with
that one change after the lane stopped, and the lane's remaining checks
(fill rules, bank keep-outs and its fault, density) were run by hand in
the same build folders; the fill timing reran in the run's own hand-off
step.

Not run
-------

CI was not run from a clean clone on these sources. The release run
follows a record run from a commit that holds cce5fd7 and f3c3d44.
