r20: first whole sign-off of both levels
========================================

The whole sign-off command ran at both levels, in every mode, on the r12
layouts (commit fb776c6), partition first. The partition took 28 minutes
and the top 40 minutes on 15 cores. The RTL in the working tree differed
from fb776c6 only in the testbench, which was being extended at the time,
and the top's run read the constraints of dd2f95f.

========== ================= ======================= ====================================
Check      rosario_quad      rosario_bie             Cause
========== ================= ======================= ====================================
bench      pass              1 of 12 runs fails      a stimulus check in the bench being
                                                     extended
gatesim    reset_all fails   stalls fails            a bank assertion armed by a reset
                                                     register (partition); the same bench
                                                     check (top)
rtl        error             pass                    arrays written on several gated
                                                     clocks read as memories
structure  pass              unread and undriven     byte address and ``apb_enable`` not
                                                     read; 16 dead buffers
crossings  pass              reset scheme fails      synthesis merged the reset bypass
                                                     into every register's reset
electrical ``scan_en``       ``scan_en``             no buffer at the port
slack      hold misses       pass                    see below
levels     n/a               fails                   the partition has no passing run
record     error             error                   ``runs/signoff.csv`` not yet written
others     pass              pass                    drc, lvs, antenna, grid, routing,
                                                     power, ir, clocks, sdc, exceptions,
                                                     constrained, equiv, coverage
                                                     (partition), mutants
========== ================= ======================= ====================================

DRC and LVS passed at both levels on the first run, with the kit's decks and
no waiver (density not checked, the banks and the partition black boxes in
the top's decks).

Timing
------

The top met setup and hold in every mode at every corner, timed on the
partition's views. The partition missed hold in two places::

    fail hold/func/fast_1p32V_m40C: -0.007295 ns (at least 0),
      u_write_port.bank_din[26]$_DFF_P_/Q to u_bank0.u_macro/A_DIN[26]; 2 of 6788 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.029334 ns (at least 0),
      scan_en to quad_pin[1]$_DFF_PN0_/SCE; 4 of 9879 endpoints miss

The first comes from the flow's wire model, which keeps the cuts at a tenth
of the technology LEF's resistance and repairs on nominal capacitance, where
sign-off extracts the fast corner at 0.88 times the capacitance (r13). The
second is a path that the flow never timed, because it repaired only in func
mode, where ``scan_en`` is held at 0. The constraints gained a ``flow`` mode
with ``scan_en`` free for the repair stages.

============================= ============ ============
Figure                        rosario_quad rosario_bie
============================= ============ ============
Setup slack, slow (ns)        +0.504       +0.559
Hold slack, fast (ns)         -0.029       +0.069
Hold slack in shift, slow     +0.010       +0.244
Clock latency (ns)            1.857        3.620
Clock skew (ns)               0.183        0.200
Power (mW)                    45.76        37.18
IR drop                       0.027%       0.115%
Cell area (µm²)               438,352      420,478
Wire length (mm)              1,386        2,414
============================= ============ ============

The partition's power is that of the workload, the top's that of BIST with
each partition counted at its own run's power. The top's shift-mode hold was
run after the constraints dropped hold on the APB receivers' D pins in shift
mode, which r13 found 2.45 ns short.

Fixes
-----

* The notch's coefficient slots and the result queue's entries are now
  registers of their own, so the RTL reads without memories (c28d964).
* The bank wrapper's A_BIST_EN check is armed by a two-state flag that a
  reset sets, because gate-level runs start from random registers
  (c28d964).
* The reset synchronizers' bypass is a kit multiplexer in a kept module, so
  the raw reset reaches the registers only through a select that case
  analysis holds (5163fc1). The scan-mode reset entry, which matched
  nothing, was removed, and the unread inputs are listed with reasons.
* The buffer on ``scan_en``, the hold repair, the dead buffers and the scan
  wire at the top are for the flow.

Not checked here: the bench's own failure was left to its next version, and
DRC density was not run.
