r30: power recovery, release 1.2 sources signed and recorded
=============================================================

What was run
------------

The power breakdown of the 1.1 layouts (run r29) put the four pixel banks at
23.55 of the partition's 46.53 mW on the workload, because the sampler
enabled every bank on each of the 81% of cycles that carry a point. Release
1.2 reads a bank only for a new word (commit f2e4613), loads the capture
registers through a clock gate, trims the partition's clock tree (trunk
buffers every 400 µm instead of 250 µm), keeps the grade top's reference
data nets direct before the load repair, and moves the partition's sign-off
power and IR runs to BIST (commits f120718 to c825ace).

The working build was used to judge each step. The record was then written
from two clean clones of commit 44b5ce0, each with an empty build folder and
a copy of the locked specification beside it, side by side on 15 cores:

- ``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` (5,819 s);
- ``make signoff GRADE=133 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
  (5,713 s).

Both exited 0 with ``signoff: every level and check passed``, and their rows
were merged into ``runs/signoff.csv`` (commit 7027632)::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rosario_quad_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rosario_bie_133: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check ran and passed at all four levels. The record check is not
applicable to a run that writes the record.

Timing of the new path
----------------------

The path from the sampler's point registers through the address compare to
the bank enable registers was timed first (``make enable-timing``, slow
corner, ideal clock)::

    enable-timing: rosario_quad synth netlist, core period 8.0 ns ... worst 4.656 ns over 52 registers
    enable-timing: rosario_quad synth netlist, core period 7.5 ns ... worst 4.184 ns over 52 registers
    enable-timing: rosario_quad place netlist, core period 8.0 ns ... worst -0.361 ns over 52 registers
    enable-timing: rosario_quad place netlist, core period 7.5 ns ... worst 1.695 ns over 52 registers

The placed 125 MHz miss ran from ``quad_pin[0]`` through the write decode
into ``bank_ren[1]``, through load-repair trees of ``sg13g2_buf_1`` with up
to 1.03 ns a stage. Placement has no setup repair, and the repair after the
clock tree closed it. On the final layouts the class ``bank_enables`` of
``make level-timing`` keeps +1.353 ns (125 MHz) and +1.690 ns (133 MHz).

Sign-off and own checks
-----------------------

================================ ============ ============ ================ ================
Figure (sign-off)                rosario_quad rosario_bie  rosario_quad_133 rosario_bie_133
================================ ============ ============ ================ ================
Setup slack, slow corner, OCV    +0.542 ns    +0.592 ns    +0.230 ns        +0.625 ns
(1.1, run r28)                   +0.455 ns    +0.498 ns    +0.281 ns        +0.362 ns
Hold slack, fast corner          +0.030 ns    +0.048 ns    +0.050 ns        +0.035 ns
Power of the sign-off run (BIST) 41.73 mW     203.55 mW    43.88 mW         214.21 mW
Static IR drop (BIST)            0.018%       0.479%       0.019%           0.504%
Cell area                        446,145 µm²  420,618 µm²  457,924 µm²      430,922 µm²
Synthesized cells                24,590       12,632       24,775           \-
================================ ============ ============ ================ ================

The grade partition's worst path runs from ``u_sampler.v0[0]`` into
``u_sampler.bank_addr[17]``, a path that the read compare widened by its
fanout. The partition's bank reads keep +0.542 ns and +0.401 ns, the top's
reference reads +0.631 ns and +0.642 ns, and in the grade's top all 128
reference data nets are direct.

Every step of the Makefile's list passed in both runs:

================================ ======================== ========================
Check                            125 MHz part             133 MHz grade
================================ ======================== ========================
Flat timing, 4 modes             setup +0.542 ns, hold    setup +0.230 ns, hold
                                 +0.046 ns (fast)         +0.033 ns (fast)
Flat clock, slow corner          insertion 3.325 ns, skew insertion 3.906 ns, skew
                                 0.460 ns                 0.671 ns
IR drop summed at 1.25 x         0.664% (0.045% + 0.619%) 0.698% (0.046% + 0.652%)
Partition workload power         24.09 mW, at most 30.2   25.81 mW, at most 32.3
                                 (48.2% below 1.1)        (48.0% below 1.1)
Scan chains                      2,092 to 2,097 flops,    the same
                                 16,759 flops and 33
                                 latches shifted, 0
                                 failures
Gate-level BIST from the TAP     18 banks, done 10,331    done 10,354 cycles after
                                 cycles after the start,  the start, 5 fault runs
                                 5 fault runs read their  as expected
                                 expected fail bits
Four-state reset                 RTL and netlist passed   passed
Hold bench and fault             seeds 1 to 4 passed; the passed
                                 bench and the workload
                                 run fail with the held
                                 bit never cleared
================================ ======================== ========================

Power before and after
----------------------

The sign-off power check, on the workload and BIST runs at the typical
corner (``make power-runs``), split by ``make power-groups`` (run r29 for
1.1). The top counts each partition at its larger run: the workload in 1.1,
BIST in 1.2.

================================ ========= ========= ========= =========
Partition, workload (mW)         1.1, 125  1.2, 125  1.1, 133  1.2, 133
================================ ========= ========= ========= =========
Pixel banks                      23.55     2.27      25.12     2.42
Clock network                    4.95      4.27      5.09      4.39
Registers                        11.76     11.18     12.57     11.88
Combinational                    6.19      6.27      6.83      7.02
Power check                      46.53     24.09     49.67     25.81
Partition, BIST                  42.49     41.73     44.87     43.88
Top, workload                    206.64    187.37    220.37    197.12
Top, BIST                        222.83    203.55    237.48    214.21
================================ ========= ========= ========= =========

The groups' sums lie within 0.45% of the power check on the workload and
0.8% in BIST. With the partitions counted at their workload power instead,
the top would draw about 116.8 mW (125 MHz) and 124.8 mW (133 MHz) on the
workload.

Each pixel bank is read on 28,938 to 29,676 of the 132,278 edges of the
workload window, 39,052 reads a partition for each of the 3 images against
143,136 in 1.1 (27.3%), which matches the 27% that the plan worked out. The
power check weighs the read entry by P(A_MEN) x P(A_REN), about 0.052, where
the reads take 0.224 of the edges, so its 2.27 mW for the banks is low.
Priced edge by edge the banks come to about 8.45 mW (9.02 mW at 133 MHz)
and the partition to about 30.28 mW (32.41 mW), 41% below release 1.1
priced the same way. The targets are judged on the power check's figure.

Verification of the change
--------------------------

The locked testbench passes all 12 runs on the RTL and in sign-off. The
partition's hold bench (``tb/rosario_quad_hold_tb.sv``) passed with seeds 1
to 4, and with the held bit never cleared it gives stale outputs in six
windows, while the workload run stops on the sampler's assertion::

    hold_fault:   ERROR: .../rtl/quad/rosario_quad_sampler.sv:275: bank 0 holds its word after a cycle without a point or with a write
    hold_fault: PASS, both benches fail with the held bit never cleared

Sign-off's mutants at the partition caught 30 of 30 (one proved equivalent)
and 19 of 20 in control, with the hold bench as an extra bench. The one
mutant drawn in the new logic (109, the skip condition inverted) was caught
by ``test=reset_apb``. The survivor is the known 94 (``run_end`` never
reset). Coverage is 99.9% of lines and 99.3% of branches, the same in both
parts.

At the top the mutants caught 30 of 30 (3 proved equivalent) and 15 of 20
in control, 75% against the bar of 70%, with 99.5% of lines and 98.8% of
branches, the same in both parts. Two of the five control survivors lie in
logic that release 1.2 added or now leans on:

- 96, a partition's ``capture_due`` stuck at 1 in the enable of one capture
  gate, so that bank's capture registers load on every edge. Read from the
  RTL, it is equivalent at the ports: every word that the interpolator or
  the BIST compare takes follows a read of that word with no write or BIST
  access between, since those clear the held bit. It costs only power.
- 112, a partition's ``write_valid`` stuck at 1 in one bank's
  ``write_hit``, so that bank is written, and not read, whenever the write
  pins still select it. Read from the RTL, it shows only where the write
  pins rest on that bank during a pass, after an image's last write. The
  locked bench's write order was not traced to confirm that it never
  leaves them there in ``u_quad_se``.

No better test for either was written before the release run (r31).
Commit 026e5d2, after it, adds checks to the partition's hold bench that
fail on both changes, applied to one bank each (``make hold-fault``). The other
survivors (91, 98, 108) are reset and load mutants of the kind argued
equivalent in release 1.1.

Not run or not checked
----------------------

- Verilator warns MULTIDRIVEN on ``bank_captured``, whose four 64-bit
  slices load from four gated clocks; sign-off's structure check passed.
- The 125 MHz layouts differ from release 1.0's, so ``make
  check-layouts-1.0`` no longer applies at this commit.
