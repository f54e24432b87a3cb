Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives its failing case, its severity, the fix
taken into the specification and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``), scripts by their path.

The quadrant mapping, harmonic signs, bank addressing, median neighbours and
order, pass schedule, coefficient slots, throughput (252 x 142 = 35,784
cycles), coefficient loop and bank read path were worked through with
concrete cases and held.

First review
------------

==== ======== ====================================== ======================================= ===================================
Id   Severity Failing case                           Fix                                     Covered by
==== ======== ====================================== ======================================= ===================================
R1   serious  A 1,265 x 1,090 um partition at 63%    Outline derived from the measured cell  ``scripts/check_floorplan.tcl`` on
              leaves 10.9 um2 a cell, below one scan area (about 15 um2 a cell after scan,   the placed partition and top
              flop (63.5 um2)                        tree and repair)
R2   serious  IR drop never checked at BIST power,   Each level analysed with workload and   BIST run (``test=bist``) as power
              which is 150 times the workload at the BIST activity, the worse held to 1.0%   activity, and the IR script at both
              reference banks                        (top) and 0.6% (partition), the scaled  activities; not yet run
                                                     sum to 2%
R3   serious  The spine's middle band is 85 to 96%   Reference banks against the north and   Placed density map of the top and
              dense with the banks in each half      south edges, APB, TAP and BIST beside   ``scripts/check_floorplan.tcl``
                                                     the south bank
R4   serious  Writing one reference entry also       A_BM driven by 32-bit halves            ``test=registers``: two entries of
              writes its neighbour in the word                                               one word written and read back
R5   serious  ``apb_addr[11:0]`` reaches only molds  ``apb_addr[13:0]``, store at 0x0000 to  ``test=registers``: mold 15 ring 126
              0 to 7                                 0x1FFF, registers from 0x2000           and the last register
R6   serious  A lockup latch at the chain end misses Chains end on a flop of the top beside  Shift-mode timing at sign-off and
              the 16 ns ``scan_out`` budget          the south scan ports                    ``scripts/check_floorplan.tcl``
R7   serious  Shifting a 0 through the reset         ``bie_reset_sync`` passes its input     Scan shift simulation through every
              synchronizer resets the core mid-load  through in test mode                    chain; not yet run
R8   serious  Back-pressure during a pass loses runs At most K runs a quadrant and ring,     ``test=stalls``
                                                     subtraction passes start only with room
                                                     reserved (see S2)
R9   serious  ``apb_rst_n`` during a write makes a   Unreset holding registers, core-side    ``test=reset_apb``,
              phantom write of zeros                 receiver cleared by either reset in the ``test=reset_tap``
                                                     core domain (see S1)
R10  serious  An ``apb_clk`` flop feeding a ``clk``  ``apb_clk`` flops first in a top        Shift-mode hold at sign-off and
              flop in one segment fails shift hold   segment, lockup latch at the change     ``scripts/check_floorplan.tcl``
R11  minor    BIST leaves background patterns as     Reference-invalid status holds          ``test=bist``
              limits and harmonic numbers            ``pix_ready`` low; store access during
                                                     BIST ends with ``apb_slverr``
R12  minor    The top's cell table sums to 15,100    Combiner input and boundary registers   Cell count by unit at the first
                                                     counted                                 synthesis (runs record)
R13  minor    71 pixel pins in a 25 um channel mouth About 20 um margin at the die edges,    ``scripts/check_floorplan.tcl``
                                                     pins spread along it
R14  minor    A_BIST_EN has no timing arc            Assertion of the idle rule in the bank  Assertion in ``bie_sram_512x64``,
                                                     wrapper                                 ``test=bist``, ``test=reset_tap``
R15  minor    Hold into the banks rises with clock   Bank clock slew capped, hold planned    Hold-buffer share script; not yet
              slew                                                                           run
==== ======== ====================================== ======================================= ===================================

Second review
-------------

==== ======== ====================================== ======================================= ===================================
Id   Severity Failing case                           Fix                                     Covered by
==== ======== ====================================== ======================================= ===================================
S1   serious  ``apb_rst_n`` falling just after a     The sending domain's reset reaches the  ``test=reset_apb``,
              ``clk`` edge clears the core receiver  core receiver synchronized and clears   ``test=reset_tap``
              asynchronously, inside a bank's hold   it synchronously, and only ``rst_n``
              window                                 clears it asynchronously
S2   serious  With 33 free words all four quadrants  Reserve 4 (K + 1) = 36 words a          ``test=stalls``
              send 8 runs and a saturation record:   subtraction pass, 37 for the last ring,
              36 records for 33 places               and count reservations in flight
S3   serious  A core reset after BIST clears a       ``rst_n`` sets reference-invalid        ``test=reset_core``
              reference-invalid status that reset
              to 0, so March data is used as limits
S4   serious  Harmonic number 0 removes twice the    Number 0 marks an unused place and its  ``test=harmonics``
              ring's mean                            coefficients are forced to zero
S5   serious  A release synchronizer on              The TAP controller, instruction         ``test=reset_tap``
              ``tap_trst_n`` makes the TAP miss the  register and test mode are reset by
              first TMS bits after release           ``tap_trst_n`` directly
==== ======== ====================================== ======================================= ===================================

Findings during implementation
------------------------------

==== ======== ====================================== ======================================= ===================================
Id   Severity Failing case                           Fix                                     Covered by
==== ======== ====================================== ======================================= ===================================
I1   serious  ``rst_n`` asserting within about 1 ns  The reference banks' enables are        Not covered: simulation has no hold
              after a clock edge clears the          cleared at a clock edge, so an issued   window, and the reset's assertion is
              reference bank's enables inside its    write finishes whole                    not timed against the banks
              hold window and can corrupt the word
              being written
I2   minor    A bank capture register holding X      None yet; the compare sees only known   Listed as a weakness of the BIST
              makes the collar's compare false in    values                                  runs in the four-state simulator
              four-state simulation, so that bank is
              never flagged
I3   minor    A setup phase on the first or second   The slave starts an access in either    ``test=reset_apb``,
              ``apb_clk`` edge after ``apb_rst_n``   phase once its reset has released       ``test=bist_resets``
              was missed and the access never ended
==== ======== ====================================== ======================================= ===================================

