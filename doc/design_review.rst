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
              leaves 10.9 um2 a cell, below one scan area (about 15 um2 a cell after scan,   the placed partition and top: 63.3%
              flop (63.5 um2)                        tree and repair)                        and 62.5% (run r23)
R2   serious  IR drop never checked at BIST power,   Each level analysed with workload and   ``make power-runs`` (sign-off's
              which is 150 times the workload at the BIST activity, the worse held to 1.0%   power and IR checks on the workload
              reference banks                        (top) and 0.6% (partition), the scaled  and BIST activities of each level)
                                                     sum to 2%                               and ``scripts/check_ir.py`` (run r23)
R3   serious  The spine's middle band is 85 to 96%   Reference banks against the north and   Placed density map of the top and
              dense with the banks in each half      south edges, APB, TAP and BIST beside   ``scripts/check_floorplan.tcl``
                                                     the south bank
R4   serious  Writing one reference entry also       A_BM driven by 32-bit halves            ``test=registers``: two entries of
              writes its neighbour in the word                                               one word written and read back
R5   serious  ``apb_addr[11:0]`` reaches only molds  ``apb_addr[13:0]``, store at 0x0000 to  ``test=registers``: mold 15 ring 126
              0 to 7                                 0x1FFF, registers from 0x2000           and the last register
R6   serious  A lockup latch at the chain end misses Chains end on a flop of the top beside  Shift-mode timing at sign-off (run
              the 16 ns ``scan_out`` budget          the south scan ports                    r23) and ``scripts/check_floorplan.tcl``
R7   serious  Shifting a 0 through the reset         ``bie_reset_sync`` passes its input     ``make scan-sim``: a walking one
              synchronizer resets the core mid-load  through in test mode                    through all 8 chains of the final
                                                                                             netlists, reset synchronizers
                                                                                             included (run r23)
R8   serious  Back-pressure during a pass loses runs At most K runs a quadrant and ring,     ``test=stalls``
                                                     subtraction passes start only with room
                                                     reserved (see S2)
R9   serious  ``apb_rst_n`` during a write makes a   Unreset holding registers, core-side    ``test=reset_apb``,
              phantom write of zeros                 receiver cleared by either reset in the ``test=reset_tap``
                                                     core domain (see S1)
R10  serious  An ``apb_clk`` flop feeding a ``clk``  ``apb_clk`` flops first in a top        Shift-mode hold at sign-off (run
              flop in one segment fails shift hold   segment, lockup latch at the change     r23) and ``scripts/check_floorplan.tcl``
R11  minor    BIST leaves background patterns as     Reference-invalid status holds          ``test=bist``
              limits and harmonic numbers            ``pix_ready`` low; store access during
                                                     BIST ends with ``apb_slverr``
R12  minor    The top's cell table sums to 15,100    Combiner input and boundary registers   Cell count by unit at the first
                                                     counted                                 synthesis (runs record)
R13  minor    71 pixel pins in a 25 um channel mouth About 20 um margin at the die edges,    ``scripts/check_floorplan.tcl``
                                                     pins spread along it
R14  minor    A_BIST_EN has no timing arc            Assertion of the idle rule in the bank  Assertion in ``bie_sram_512x64``,
                                                     wrapper                                 ``test=bist``, ``test=reset_tap``
R15  minor    Hold into the banks rises with clock   Bank clock slew capped, hold planned    ``scripts/check_routed.tcl``: hold
              slew                                                                           cells 0.77% (partition) and 0.47%
                                                                                             (top) of cell area (run r23)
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
I1   serious  ``rst_n`` asserting within about 1 ns  The reference banks' enables are        The reload rule, and
              after a clock edge clears the          cleared at a clock edge, so an issued   ``test=reset_core``, which reads
              reference bank's enables inside its    write finishes whole. A reset at an     ``STATUS.ref_invalid`` set after
              hold window and can corrupt the word   edge that loads a store write can still each core reset, holds
              being written                          change one word in each reference bank, ``pix_ready`` low until the clear
                                                     so software reloads the store after     and reloads the next image's
                                                     every core reset (specification, Core   entries first. The corruption
                                                     reset and the store contents)           itself is not simulated, because
                                                                                             simulation has no hold window
I2   minor    A bank capture register holding X      None yet; the compare sees only known   Listed as a weakness of the BIST
              makes the collar's compare false in    values                                  runs in the four-state simulator
              four-state simulation, so that bank is
              never flagged
I3   minor    A setup phase on the first or second   The slave starts an access in either    ``test=reset_apb``,
              ``apb_clk`` edge after ``apb_rst_n``   phase once its reset has released       ``test=bist_resets``
              was missed and the access never ended
I4   serious  Synthesis merged the reset             The bypass is a kit multiplexer cell in Sign-off's crossings check at the
              synchronizers' test bypass into every  a kept module, selected by test mode    top (run r23)
              register's reset, so the raw reset
              reached the core in capture mode
I5   serious  In shift mode the APB receivers' D     Hold from ``apb_clk`` to those D pins   Shift-mode hold at sign-off (run
              pins read 2.45 ns of hold miss against is dropped in shift mode, where scan    r23); the reason stands in the
              the later core clock                   enable holds them on their scan input   constraints
I6   serious  The flow repaired only func mode,      A ``flow`` mode with ``scan_en`` free   Shift-mode hold at sign-off (run
              where ``scan_en`` is held at 0, so     for every repair stage                  r23)
              shift paths from ``scan_en`` missed
              hold at the fast corner
I7   serious  The partition's clock tree took 3.03   Trunk buffers every 250 um instead of   ``make check-clocks`` and ``make
              ns of insertion, and the top's flat    100 um                                  flat-timing``: 3.68 ns flat at the
              insertion 5.22 ns, over the 5.1 ns                                             slow corner (run r23)
              limit
I8   minor    The equivalence proof at the top lets  Monitor assertions written from the     Every testbench run. Each failed on
              a result-queue read past entry 38 give specification: every result word is     a mutated copy of the RTL: the read
              any word, and the APB slave never      well formed and in the order of its     pointer wrapping one entry late
              reads ``apb_enable``, so neither is    image, with the end word's counts;      (``test=stalls``), ``apb_ready``
              bounded by a proof                     ``apb_ready`` never high while          shown in the setup phase of a
                                                     ``apb_enable`` is low; an OKAY access   refused access
                                                     never shorter than 6 ``apb_clk`` cycles (``test=reset_core``), and a
                                                                                             one-stage acknowledge synchronizer
                                                                                             (every run)
I9   minor    The worst slew at the top was 2.472 ns The ECO stage judges the 20% slew and   ``make check-margins`` on the final
              against 2.507 ns, inside the 20% slew  10% load margins on the extracted wires extracted wires of both levels. It
              margin that every repair keeps: the    after its own routing, and repairs      failed on the r22 layouts (99.3% of
              ECO counted only real violations, and  again while a pin lies inside them      the slew limit at
              the repaired 1.44 mm spine net's new                                           ``rebuffer1789/A``); run r23 reads
              route read 2.49 ns                                                             75.3% (top) and 65.5% (partition)
I10  minor    Two flops swapped within a chain       The flow writes one chain list for all  ``make scan-sim``: a pattern that
              against the chain list shifted         eight chains from the final databases,  differs at every position, each
              correctly, because the scan simulation and the scan simulation checks every    flop checked against its place in
              took each chain's order from the       flop against it                         the list. It failed on a list with
              netlist                                                                        two flops swapped
I11  minor    No run held all five final netlists or A gate-level run of the top's final     ``make bist-gates``: 8 runs in
              showed a failing bank through the TAP, netlist with the partition's in all     which each of the 18 banks has its
              and the partition bench saw its four   four places, BIST through the TAP, and  own pattern of fail bits. ``make
              fail bits only together, so a swap     a bank model that fails chosen          bist-gates-faults``: the runs fail
              between banks would pass               instances                               on netlist copies with two
                                                                                             partitions' or two banks' fail bits
                                                                                             swapped, and on 5 other bad inputs
I12  minor    The partition's hand-off SDC read the  One plain SDC per mode, written from    ``make handoff``, which lists the
              sign-off installation's helper and a   the partition's final database as for   eight SDCs in ``SHA256SUMS``
              mode variable, so another tool could   the top
              not load it
==== ======== ====================================== ======================================= ===================================


Speed grade review
------------------

The 133 MHz grade's plan was read against the 1.0 results at 7.5 ns. The
figures are those of the trial timing of the 1.0 layouts (run r25) and of
the grade's sign-off run (run r26).

==== ======== ====================================== ======================================= ===================================
Id   Severity Failing case                           Fix                                     Covered by
==== ======== ====================================== ======================================= ===================================
G1   serious  The plan's bank read fix covered only  The same remedies at both levels, on    Trial timing (run r25): -0.009 ns
              the partition, but the top's reference both reference banks and all 64 bits:   at the top, 2 endpoints below 0.
              bank read, ``u_refstore.u_bank0``      the data output nets kept direct and    Sign-off of ``rosario_bie_133``
              A_DOUT[1] to ``bank0_capture[1]``, is  the banks' leaf clock buffers fed one   (run r26): worst reference read
              -0.002 ns at 7.5 ns                    level higher in the top's tree          +0.351 ns in the flow
G2   minor    The top's SDC gave idle scan ports 0.4 The scan ports keep 16 ns in shift and  Sign-off's sdc check of
              of the period, 3.0 ns at 7.5 ns,       3.2 ns where they idle, in both parts   ``rosario_bie_133`` (run r26)
              against the configuration's 3.2 ns
G3   minor    Both design files state ``clk`` at 8.0 The grade's own design files at 7.5 ns  The bench and power checks of both
              ns, so the bench and its power run     (``designs/rosario_quad_133.json`` and  grade levels (run r26)
              would run at 125 MHz                   ``designs/rosario_bie_133.json``); the
                                                     gate-level BIST and reset benches take
                                                     the part's period too
G4   minor    Sharing the tree's last levels can't   The plan leads with the direct data     Trial timing (run r25): +2.642 ns
              serve the partition's worst bits, and  wire and the earlier bank clock, and    (partition) and +0.922 ns (top)
              a later capture clock passes its delay the path behind the capture registers   behind the capture registers; the
              to the registers behind the capture    is measured first. No capture clock is  grade's flat timing at 7.5 ns: skew
              registers                              delayed                                 0.607 ns with the banks earliest
==== ======== ====================================== ======================================= ===================================

G4's case put the path behind the capture registers at about -0.05 ns at
7.5 ns. The trial timing measured +2.642 ns (partition) and +0.922 ns (top)
from the capture registers at the slow corner; the finding's figure was not
reproduced, and the fix stands since no capture clock was delayed.
The release run r28 repeated the grade's sign-off with the release bars,
and its record gives the ten worst read paths of each level before (the
1.0 layouts at 7.5 ns) and after (the grade's layouts).

Power recovery review
---------------------

Release 1.2 reads a pixel bank only for a new word and trims the
partition's clock tree. Its plan was read against the power breakdown of
the 1.1 layouts (run r29). The figures below are those of the 1.2 layouts
at commit 44b5ce0 (run r30).

==== ======== ====================================== ======================================= ===================================
Id   Severity Failing case                           Fix                                     Covered by
==== ======== ====================================== ======================================= ===================================
P1   serious  The power check weighs each Liberty    A skipped point lowers A_MEN and A_REN  The power runs of both parts (run
              ``when`` entry by the product of its   together, so the bank meets the 0 pJ    r30): pixel banks 2.27 mW (125 MHz)
              pins' probabilities. A skip with A_MEN entry. The target is taken from each    and 2.43 mW (133 MHz), partition
              low and A_REN high keeps a weight of   part's own 1.1 figure (46.53 and 49.67  workload 24.09 and 25.81 mW against
              0.187 on the 0.35 pJ entry and most of mW)                                     30.2 and 32.3 mW
              the read's, about 32.1 mW in the grade                                         (``make check-workload-power``)
P2   serious  The locked bench writes the same       One rule per bank: a cycle with a point ``tb/rosario_quad_hold_tb.sv``
              picture around its one-ring image, so  and no write to the bank sets the held  (``make hold-bench``, and an extra
              a held bit that is never cleared       bit, any other cycle clears it. The     bench of sign-off), and the
              returns a stale word that equals the   sampler asserts the rule, and a         sampler's assertion in every run.
              fresh one                              partition bench runs two different      ``make hold-fault`` shows both
                                                     images on one-ring windows              failing with the clear removed
P3   serious  BIST reads bypass the sampler, so a    The capture registers load on the edge  The partition's BIST bench, the hold
              capture enable taken from functional   after a functional read or on the       bench's BIST window, and the
              reads would hold a stale word while    collar's ``capture_due``, through a     gate-level BIST from the TAP on all
              March C- checks word 0, and all 16     clock gate                              five final netlists of both parts
              pixel banks would fail                                                         (``make bist-gates``, run r30)
P4   serious  With one power run per configuration,  Both levels' sign-off power and IR run  Sign-off's power and IR checks on
              IR on BIST and the workload target on  on BIST, and the top counts each        BIST, ``make check-ir`` and ``make
              ``power_mw`` can't both be judged: the partition at its BIST power. The        check-workload-power`` on the four
              top would count each partition at      workload target is judged by the        power runs (run r30); the check
              about 30 mW instead of about 42 mW     project's own check on the power runs   fails on release 1.1's reports
P5   medium   The plan left scan unchanged, but 44   The chain list and the tester pin       ``make scan-list`` (chains of 2,092
              new registers a partition lengthen     protocol are handed off anew            to 2,097 flops, 0.24%) and the scan
              each chain by about 22 flops                                                   shift simulation against the new
                                                                                             chain list (run r30)
==== ======== ====================================== ======================================= ===================================

The new path from the point registers through the compare to the bank
enable registers was timed before the first layout (``make enable-timing``):
+4.656 ns at 8 ns and +4.184 ns at 7.5 ns on the synthesized partition, and
+1.695 ns at 7.5 ns on the placed grade. On the placed 125 MHz partition,
before any setup repair, it was -0.361 ns, through buffer trees of
``sg13g2_buf_1`` that the load repair built on the write decode from
``quad_pin``. The repair after the clock tree closed it, and on the final
layouts the class keeps +1.353 ns (125 MHz) and +1.690 ns (133 MHz) at the
slow corner. The clock gate costs the reads nothing, because the tree is
built through it. The partition's bank reads keep +0.542 ns and +0.401 ns.

Tape-out fill review
--------------------

Release 1.3 makes the hand-off ready for the chip's fill. Its plan was read
against the kit's filler, density rules and the sign-off command's reading
of the GDS. The figures below are those of the layouts of the record run
r33 (commit 2374870) unless a row names run r32, which measured release
1.2's layouts.

==== ======== ====================================== ======================================= ===================================
Id   Severity Failing case                           Fix                                     Covered by
==== ======== ====================================== ======================================= ===================================
F1   serious  The kit's filler fills only the holes  The block is handed off unfilled; a     ``make fill`` (coverage by layer),
              of a seal ring, which neither level    scratch copy with a seal-layer ring     ``make check-bank-fill`` (18 banks,
              has; the router's fill draws no Activ  gets the kit's own fill on all layers;  no fill inside on Metal1 to Metal4)
              or GatPoly; with a ring the filler     each bank is marked with the kit's      and ``make bank-fill-fault`` (6,536
              draws metal inside the banks           no-fill layers on Metal1 to Metal4      shapes inside without the markers,
                                                                                             run r32); sign-off's drc, with the
                                                                                             extra rules, and lvs pass on the
                                                                                             marked GDS at all four levels (run
                                                                                             r33)
F2   serious  No level can pass the density rules,   Density is measured on the filled copy  ``make density`` on the filled copy
              so a density check in the              of the top with the kit's deck; global  of both parts (run r33): global
              configuration would fail every run     figures and shortfalls go to the        Activ 35.05% and 35.35%, Metal1 to
                                                     integration notes; the configurations   Metal5 24.8 to 30.7% against 35%.
                                                     keep density off                        Four window rules fail with the
                                                                                             kit's filler (pending, see below)
F3   serious  Sign-off's extraction can't see fill   Scratch databases carry the fill tied   ``make fill-timing``: every setup and
              in the GDS, and the ECO repairs hold   to ground (the extractor leaves         hold slack non-negative with the
              to about +0.02 ns before any fill      floating fill's coupling out, run       fill in both parts, all four modes,
                                                     r32); the ECO's hold target is raised   both corners, by level and flat (run
                                                     by the largest hold loss under 0.2 ns   r33); hold cells 0.68/0.81% and
                                                     (0.011/0.009 ns at 125 MHz,             0.80/1.67% of the cell area
                                                     0.008/0.007 ns in the grade)            (``make check-routed``)
F4   serious  Fill drawn by a partition would reach  No fill is drawn inside the block; the  The representative fill is drawn
              its outline, closer to the top's       chip's flat fill sees every shape of    flat over the whole top by the
              wires than the fill spacing, and the   both levels                             kit's filler (``make fill``), whose
              top's DRC would not see it                                                     rules keep it from every shape of
                                                                                             both levels
F5   serious  A partition GDS filled after the top's The hand-off views stay those of the    ``make handoff``: ``SHA256SUMS``
              merge, or views written after the      unfilled layouts that sign-off judged;  lists the views under their usual
              top's build, would pass the top's      the SPEF with the representative fill   names and the fill's SPEF under
              sign-off unseen                        is a separate, named view               ``spef_representative_fill/``
==== ======== ====================================== ======================================= ===================================

F2's window rules are open. With the kit's filler at its batch settings
(1.5 µm from Metal1 and Metal2, 2.0 µm from Metal3 to Metal5), 27, 24, 18
and 28 of the top's 800 µm windows stay under 25% on Metal2 to Metal5 in
the 125 MHz part, and 29, 22, 16 and 29 in the grade (run r33). The rows
``density:rosario_bie:M2Fil.h`` to ``M5Fil.h`` in ``signoff/pending`` hold
them; the attempts are given in the integration notes, section Fill and
density. ``make density-windows`` traced the failing windows on the
release run r35's filled copies: they lie in the middle of the die, over
the spine and the partitions' logic, where the block's own metal is lowest
(median 15.9% on Metal2), and the kit's filler adds about as little there
as anywhere (median 5.0% on Metal2); every window over the banks at the
die's west and east edges passes. The release run r35 (commit 34fc79a)
repeated F1 to F3's checks in both parts with the same figures.

Density closure review
----------------------

Release 1.4 makes the block's metal fill pass every 800 µm window rule
wherever the chip places the block, in both parts, with the timing closed
with that fill. Its plan was reviewed against the release 1.3 figures.

==== ======== ====================================== ======================================= ===================================
Id   Severity Failing case                           Fix                                     Covered by
==== ======== ====================================== ======================================= ===================================
D1   serious  The third attempt of 1.3 could not     The order of attempts ends with the     Not needed: the first attempt,
              reach the failing windows: Metal5      block's own metal, chosen per layer     squares 0.42 µm apart, passes every
              straps stand only over the banks at    and level from the window trace, its    window in both parts (``make
              the die's edges, where every window    cost stated before the work             check-windows``, runs r36 and r37),
              passes                                                                         so no strap was added
D2   serious  The chip's filler can't draw the fill  The block hands off its Metal1 to       ``make metal-fill``; the fill GDS in
              that closes the windows: in batch it   Metal5 fill as a GDS of its own,        ``SHA256SUMS`` (``make handoff``);
              takes no spacing and draws 1.5 and     drawn flat over the block by the        ``make check-fill-rules``, the kit's
              2.0 µm spacings, and its dialog draws  project's own script to the kit's fill  fill tables and extra fill rules on
              squares only                           rules, 0.42 µm inside the outline       the filled copy
D3   serious  Windows judged on a grid anchored to   ``scripts/check_windows.py`` measures   ``make check-windows`` on both parts:
              the block, while the chip's deck       every 800 µm window over the block      lowest 26.5% (125 MHz) and
              anchors them to the chip, so windows   stepped by 100 µm and gives the lowest  25.75% (grade), on Metal3 (run
              shifted by up to 200 µm were never                                             (run r39); ``make windows-fault``
              measured                                                                       fails with one window emptied (140
                                                                                             windows under 25%, run r36)
D4   serious  CI under an hour was not credible      One tile drawn, carried into a          The tile: 18.7 s and 0.22 GB to draw,
              with the denser fill, and the hand-off database and extracted first; the fill, 2.6 s and 0.39 GB to extract (run
              in CI depended on the timing with      its timing and the density move to      r36); CI keeps the fill checks' 43
              fill                                   ``make signoff``                        cases on small inputs; CI's time in
                                                                                             the README
D5   serious  Grounded fill credits hold by slowing  Hold is also timed with the fill on     ``make fill-timing`` both ways, the
              data paths; keep-aways work against    the clock nets only and the worse       worse counted (clock-only is worse
              density                                counts; the ECO leaves the measured     by up to 0.022 ns, run r36); hold
                                                     setup and hold losses as margin;        cells 0.73/1.33% and 0.91/1.76%
                                                     no keep-away markers                    (``make check-routed``, run r39)
==== ======== ====================================== ======================================= ===================================

The review's minor points were taken as well: the large squares are
2.42 µm wide, the block's fill keeps 1.0 µm from TRANS and clear of the
metal-fill exclusion layer, and the flat timing with each partition copy's
own fill governs, since the top's level timing reads one copy's views. The
fill took more setup than the plan expected, up to 0.404 ns on release
1.3's layouts, which left the grade partition 0.150 ns short there (run
r36); the ECO's setup margin closes it. The rest row of the timing table
took a path outside every named class only when it was a session's worst,
so the grade top's rest read +0.731 ns with the fill against +0.291 ns
without it in release 1.3: the path from ``u_refstore.answer_bank`` to
``u_control.u_registers.response_data[25]`` is in no class and was still
there at +0.293 ns, behind a port path at +0.277 ns. The timing sessions
now report the worst paths outside every class, and the table counts them
in the rest.

Known weaknesses
----------------

* The equivalence proof at the top treats a result-queue read past entry 38
  as a don't-care. The testbench stays outside the design and cannot see the
  read pointer, so the bound rests on the monitor's result-stream assertion
  and the scoreboard (I8). A read past the end gives an unknown or arbitrary
  word in simulation, which they flag, but a read that happened to return the
  expected word would pass. Only ``test=stalls`` reads the queue's array often
  enough to wrap its read pointer, because the other runs hold ``res_ready``
  high, or low only until a core reset.
* The corruption of I1 is not reproduced by any simulation or timing check.
  Only the reload rule covers it.
* In the RTL benches that sign-off runs, every bank is the kit's model,
  which never fails a compare, so the main benches show no failing bank
  reported through the TAP, and the top's mutant 112 survives the locked
  bench there, which only the probe bench kills. The
  gate-level BIST runs (I11) show each bank's fail bit through the TAP, but
  on the final netlists, not on the RTL that the mutants change.
* In the 133 MHz grade the top's fast-corner hold is +0.015 ns flat, on
  ``tap_tms`` into the TAP, whose input buffer now stands at its port as an
  ``sg13g2_buf_8``; it leaves little margin for the chip's wires to the
  port.
* The power check multiplies the probabilities of a bank's pins, so once
  A_MEN and A_REN move together it weighs a read at about the square of its
  real share. Priced edge by edge from the same activity, the four pixel
  banks would draw about 8.45 mW on the workload rather than the check's
  2.27 mW (9.02 against 2.42 mW at 133 MHz), and the partition about
  30.28 mW rather than 24.09 mW (32.41 against 25.81 mW). That is just
  above the targets of 30.2 and 32.3 mW, but 41% below release 1.1 priced
  the same way (about 51.8 and 55.2 mW, from run r29's figures). The
  targets are judged on the check's figures, as the specification states.
* The locked bench prints its pass with the held bit never cleared. Only
  the sampler's assertion and the partition's hold bench catch that fault.
* A bank capture register that holds an unknown value still makes the
  collar's compare false in the four-state simulator (I2), so a bank that
  is never written would not be flagged there. The gate-level BIST runs
  fail on any unknown fail bit, but their fault bank model makes a compare
  fail with a known wrong bit, not with an unknown one.

Surviving mutants
-----------------

Sign-off's mutant runs leave the survivors below. Earlier survivors led
to new tests: the test-mode reset mutant at the top (20) to a run in
``test=reset_apb``, and the partition's BIST enables (92, 108) and its
pass control left unreset (91) to the partition's BIST bench
(``tb/rosario_quad_bist_tb.sv``), which checks that the partition's
outputs stay idle after reset. Survivors are argued equivalent at the
ports by reading the RTL, not by proof. The top's 96 and 112 lie in logic
that release 1.2 added or now leans on. The partition's hold bench catches
both changes (``make hold-fault``), but the top's mutant runs place each in
one partition copy, which a bench of the partition can't see. The top's
probe bench (``tb/rosario_bie_probe_tb.sv``) runs the locked top-level
bench on ``test=bist`` and checks, inside all four partitions, that each
capture gate pulses only after a read or BIST read of its bank and that
each bank write follows a camera word for it. It kills both (control 17 of
20 at the top with the extra benches, commit 0d1d1e2), and ``make
probe-fault`` shows it failing on both changes. Extra benches don't count
at a release, where the top's control figure stays 15 of 20 (75%), the
design's own bench alone; the table keeps 96 and 112 for that reason.

========= ============================================ ==============================================
Mutant    Change                                       Why no port shows it
========= ============================================ ==============================================
top 91    ``run_load`` stuck at 1 for ``run_sat``      While a record waits at the port, the queue
          (NW partition)                               head cannot change unless the queue overruns,
                                                       which the interface forbids.
top 98,   ``run_valid_out`` of the SE boundary and     Each loads its reset value at the first clock
top 108   ``seq_start_pin`` of the NE partition never  of a reset, which lasts at least 8 cycles, and
          reset                                        its reader is held in reset meanwhile.
quad 94   ``run_end`` never reset                      Read only together with ``run_valid``, which is
                                                       low during reset.
quad 5    bit 1 of ``product_x`` stuck at 1 at the     Setting a bit that is 0 adds 2 with no carry,
          input of ``product_x - 8192`` in the         and subtracting 8192 leaves bits 12:0 as they
          sampler's ``point_x`` (all draw, run r39)    are, so only bit 1 of ``point_x`` changes; the
                                                       sampler reads bits 20:8 only. Not proved by the
                                                       command's equivalence step.
top 96    ``capture_due`` stuck at 1 in the enable of  The bank's capture registers load on every
          one capture gate (NW partition)              edge. Every word that the interpolator or the
                                                       BIST compare takes follows a read of it with no
                                                       write or BIST access between, since those clear
                                                       the held bit, so the ports see the same words.
                                                       Only power shows it.
top 112   ``write_valid`` stuck at 1 in one bank's     Not argued equivalent. The bank is written,
          ``write_hit`` (SE partition)                 and not read, whenever the write pins still
                                                       select it, which shows only where they rest on
                                                       that bank during a pass. The locked bench's
                                                       write order was not traced to confirm why it
                                                       misses it.
========= ============================================ ==============================================
