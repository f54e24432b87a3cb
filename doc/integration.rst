Rosario-BIE integration notes
=============================

Rosario-BIE is placed on the chip as one hard block, ``rosario_bie``. It
holds the four quadrant partitions (``rosario_quad``) two by two about a
vertical spine, the spine's logic and its two reference banks, and the 16
pixel banks inside the partitions. You place it from its abstract and its
merged GDS, and time it from its Liberty views, or flat from its netlists
and extracted wires. Every figure below comes from the final layouts of
release 1.2 at commit 44b5ce0, which passed sign-off at both levels in run
r30, unless it names another source.

Outline
-------

The block is a rectangle with its origin at the lower left corner. The
figures are those of the final DEF and of the abstract's ``SIZE``:

=========================== ==============================================
Item                        Size and place (µm)
=========================== ==============================================
Die                         3,257.76 x 2,449.44 (7.98 mm², 4:3)
Core                        (20.16, 18.90) to (3,237.60, 2,430.54), which
                            is 3,217.44 x 2,411.64
Spine rows                  x from 1,401.12 to 1,856.64
Partitions                  1,356.00 x 1,194.48 each, SW at (20.16, 18.90)
                            R0, NW at (20.16, 1,236.06) MX, SE at
                            (1,881.60, 18.90) MY, NE at (1,881.60,
                            1,236.06) R180
=========================== ==============================================

Places below are given in the block's own frame (R0). The abstract states
no symmetry.

Pins
----

Every signal pin is a 0.2 µm wide shape that reaches 1.0 µm into the block
from its edge. The pixel and result pins sit at the mouths of the
horizontal channel between the partitions, and the clock, reset, test and
APB pins on the south edge east of the south reference bank, clock first:

================================ ===== ====== ==== ===== ======================
Ports                            Edge  Layer  Pins Pitch Span along the edge
                                                   (µm)  (µm)
================================ ===== ====== ==== ===== ======================
``pix_*``                        west  Metal3 71   0.84  y 1,195.32 to 1,254.12
``res_*``                        east  Metal3 35   0.84  y 1,210.44 to 1,239.00
``clk``, ``rst_n``, ``scan_en``  south Metal4 3    0.96  x 1,599.36 to 1,601.28
``scan_in``, ``scan_out``        south Metal4 16   0.96  x 1,602.24 to 1,616.64
``tap_*``                        south Metal4 5    0.96  x 1,617.60 to 1,621.44
``apb_*``, ``apb_clk`` and       south Metal4 86   0.96  x 1,622.40 to 1,704.00
``apb_rst_n`` first
================================ ===== ====== ==== ===== ======================

Positions are pin centres, and the order inside each group is the
abstract's, by bus name and then bit. The supply pins are the taps on
TopMetal1 at the north and south edges, described under Power.

TopMetal1 and TopMetal2
-----------------------

The block uses both thick metals. On TopMetal1 the top level routes
signals, because its routing reaches up to that layer, and draws the trunks
of its grid. The trunks run the full height of the die, seven straps of
10 µm per rail in the spine and one strap of 7 µm per rail in each vertical
channel.
The partitions' own supply pins are TopMetal1 straps of 6 µm at a pitch of
50.4 µm. The ends of the trunks at the north and south edges are the
block's supply taps, and they are its only TopMetal1 pins.

On TopMetal2 the block draws straps of 10 µm at a pitch of 75.6 µm from east
to west across the die, alternating ``VDD`` and ``VSS``. It has no pins on
TopMetal2.

The abstract obstructs Metal1 to TopMetal2 over the whole outline, so the
chip must not route over the block on any layer, and it reaches each pin
from outside the outline.

Clearance at the edges
----------------------

The obstruction stops at the outline, so the chip may place and route up to
the outline, provided that its shapes keep the kit's spacing from the
block's own shapes. The clearance on each layer was derived as follows:

#. The distance from each edge to the nearest block shape was measured in
   the final GDS on each metal layer by ``scripts/edge_distances.py``
   (run r30, ``make integration-figures``).
#. The kit's spacing for the layer was taken from the technology LEF and
   the kit's DRC rules. On Metal1 to Metal5 it is 0.60 µm at most, where
   one of the shapes is wider than 10 µm over a parallel run of more than
   10 µm. Beside the pins the run is at most the width of a pin's access
   wire (under 2 µm), so 0.24 µm applies there, the spacing where one shape
   is wider than 0.39 µm over a run of more than 1 µm.
#. Each chip shape must stay away from the outline by the spacing less the
   block's distance. Where the block's shapes lie deeper than the spacing,
   no clearance is needed.

========== ==================================== ========== ====================
Layer      Nearest block shape (run r30)        Spacing    Clearance the chip
                                                (µm)       leaves (µm)
========== ==================================== ========== ====================
Metal1     18.68 µm in, north and south         0.60       none
Metal2     0.38 µm in at the west, beside the   0.60       none
           pixel pins, and 0.70 µm in at the
           south
Metal3     pins at the west and east edges,     0.24       0.24 at the west and
           0.70 µm in at the south                         east edges
Metal4     pins at the south edge, 0.85 µm in   0.24       0.24 at the south
           at the west and east                            edge
Metal5     0.74 µm in, south                    0.60       none
TopMetal1  taps and trunk ends at the north     1.64       1.64 at the north
           and south edges, 29.76 µm in at the             and south edges
           west and east
TopMetal2  25.24 µm in, north                   5.00       none
========== ==================================== ========== ====================

On Metal2 the shape 0.38 µm in from the west edge is a 0.2 µm jog of the
router beside a pixel pin, 0.68 µm long with its via pad, so the 0.60 µm
rule cannot apply to it and 0.24 µm does.
The TopMetal2 figure is the kit's recommended spacing for lines wider than
5 µm over a run of more than 50 µm, and its plain spacing is 2.00 µm. The
chip's wires that land on a pin or a tap are exempt from the clearance, but
they must keep the layer's spacing from the neighbouring pins. The block's
cells and banks all lie inside the core, 18.90 µm or more from the outline.

Clocks
------

``clk`` clocks both levels, and the block's tree on it ends at every
register and every bank's ``A_CLK``. The insertion delay below runs from the
``clk`` pin, driven by the ``sg13g2_buf_4`` that the constraints assume, to
each sink. It was measured flat across the hierarchy, with both levels'
final netlists, their extracted wires and 5% OCV, in every mode (run r30).
The earliest figure is the smallest early arrival and the latest the
largest late arrival at any sink. The mean latency of a sink lies midway
between its early and late arrival, and the skew is the spread of the mean
latency over all sinks.

======= ====== ========= ======== ============== ===== ==============
Mode    Corner Earliest  Latest   Mean latency   Skew  Banks, mean
                (ns)      (ns)     (ns)           (ns)  (ns)
======= ====== ========= ======== ============== ===== ==============
func    slow   2.571     3.325    2.706 to 3.167 0.460 2.731 to 2.804
func    fast   1.092     1.396    1.149 to 1.329 0.180 1.149 to 1.184
shift   slow   2.571     3.325    2.706 to 3.167 0.460 2.731 to 2.804
shift   fast   1.092     1.396    1.149 to 1.329 0.180 1.149 to 1.184
capture slow   2.571     3.325    2.706 to 3.167 0.460 2.731 to 2.804
capture fast   1.092     1.396    1.149 to 1.329 0.180 1.149 to 1.184
bist    slow   2.571     3.325    2.706 to 3.167 0.460 2.731 to 2.804
bist    fast   1.092     1.396    1.149 to 1.329 0.180 1.149 to 1.184
======= ====== ========= ======== ============== ===== ==============

The clock paths do not change with the mode, so the four modes give the
same figures. The block meets both of the specification's clock targets
(Floorplan section of the Rosario-BIE specification):

* The insertion delay of at most 5.1 ns bounds the latest arrival at every
  flop and bank, counted from the ``clk`` pin. It caps the latency that the
  chip's tree must match at the camera-interface and reject-timing blocks,
  which share the clock root with this block. The block reaches 3.325 ns at
  the slow corner.
* The skew of at most 0.8 ns bounds the spread of mean latency over every
  flop and bank of the block, the partitions' included. The block reaches
  0.460 ns at the slow corner.

The pixel and result budgets count from the clock at a reference register,
which the hand-off SDC names in each ``-reference_pin``. It is the top's
register whose latency lies nearest the mean of the top's own registers
(``u_result_queue.g_entry[2].word[0]``), and its mean latency in the flat
timing is 3.059 ns at the slow corner and 1.285 ns at the fast corner (run
r30). You should bring the camera-interface and reject-timing registers to
that latency from the common root. Any difference moves the budgets of
``pix_*`` and ``res_*`` by the same amount. Each Liberty view
also carries the minimum and maximum clock tree path from ``clk`` as a
function of the slew at the pin, for a chip-level tree builder that reads
only the views.

``apb_clk`` and ``tap_tck`` are asynchronous to ``clk`` and to each other in
the func, capture and bist modes. Their trees inside the block reach 0.506
and 1.564 ns at the slow corner, with 0.025 and 0.050 ns of skew (run r30),
and they need no balancing with ``clk``. In shift mode the tester runs
``apb_clk`` at the shift rate (40 ns), in phase with ``clk``, because the
chains pass from the ``apb_clk`` flops into the ``clk`` flops through a
lockup latch. The constraints then time the two clocks as one. The flat
timing in shift mode leaves 1.215 ns of hold slack at the fast corner on
the paths from ``clk`` into ``apb_clk`` flops and at least 15.4 ns of setup
slack between the clocks (run r30). The chip must therefore deliver
``apb_clk`` to its pin no later than 1.215 ns after ``clk`` reaches its
own pin in shift mode.

Resets
------

All three resets are active low and assert asynchronously. ``rst_n`` and
``apb_rst_n`` are released through a synchronizer in their own domain, and
``tap_trst_n`` resets the TAP directly. The constraints bound the delay
from each reset pin into the block to 8 ns and time no hold from it. The
minimum lengths and what each reset does alone are those of the Resets
section of the Rosario-BIE specification:

============== ================ =============================================
Reset          Minimum length   What a reset of this domain alone does
============== ================ =============================================
``rst_n``      8 ``clk``        Clears the engine, the queues, the registers
               cycles           and the BIST state, sets reference-invalid
                                and drops ``pix_ready`` and ``res_valid``.
                                APB accesses during and around the reset
                                end as the Rosario-BIE interface gives
                                (section APB). The
                                bank contents are kept, except for the
                                reference store words that a store write in
                                flight can change.
``apb_rst_n``  4 ``apb_clk``    Clears the APB handshake. An access cut
               cycles           after its setup phase either completes in
                                the core or does not, never in part. No
                                transfer starts until the reset has ended.
``tap_trst_n`` 2 ``tap_tck``    Puts the TAP in Test-Logic-Reset with IDCODE
               cycles           selected and test mode off. A BIST start cut
                                by the reset may start BIST or not.
============== ================ =============================================

The lengths count cycles of the named clock, so that clock must run while
the reset is low. A reset of ``apb_rst_n`` or ``tap_trst_n`` reaches the
core side of its crossing as a level synchronized into ``clk``, so ``clk``
must run too. ``tap_tms`` must be high when ``tap_trst_n`` is released. In
the shift and capture modes every synchronizer passes its reset straight
through and the tester holds all three resets high.

Port budgets
------------

The block was closed against these budgets, from its sign-off limits and
configuration (run r30). Each figure is the delay outside the block, from
the clock edge at the reference register to the pin for an input and from
the pin to the next register for an output, so the block took the rest of
the period. Every minimum budget is 0 ns, so the block meets hold even where
the outside path takes no time, as long as the neighbouring block's clock
is balanced as described under Clocks.

============================================ =========== ====== ====== ======= ======
Ports                                        Clock       func   shift  capture bist
============================================ =========== ====== ====== ======= ======
``pix_valid``, ``pix_sof``, ``pix_data``,    ``clk``     3.2    3.2    3.2     3.2
``pix_mold`` in, ``pix_ready`` out
``res_ready`` in, ``res_valid``,             ``clk``     4.0    4.0    4.0     4.0
``res_last``, ``res_data`` out
``apb_addr``, ``apb_sel``, ``apb_enable``,   ``apb_clk`` 9.0    9.0    9.0     9.0
``apb_write``, ``apb_wdata`` in,
``apb_rdata``, ``apb_ready``,
``apb_slverr``, ``apb_irq`` out
``tap_tms``, ``tap_tdi`` in, ``tap_tdo`` out ``tap_tck`` 20.0   20.0   20.0    20.0
``scan_en``, ``scan_in`` in, ``scan_out``    ``clk``     3.2    16.0   3.2     3.2
out
============================================ =========== ====== ====== ======= ======

Budgets are in ns. The periods are 8 ns for ``clk`` and 20 ns for
``apb_clk``, except in shift mode, where both are 40 ns, and 50 ns for
``tap_tck`` in every mode. Every
clock carries 250 ps of setup and 50 ps of hold uncertainty. The scan ports
keep 40% of the ``clk`` period outside shift, where they idle, so that they
stay constrained. Every input, the clocks included, is driven by an
``sg13g2_buf_4`` and every output drives 20 fF. The Liberty views were
written without the driving cell, so the chip's own drivers are timed with
them.

The partition was closed against 4.0 ns on every port in every mode, with
0.5 ns on ``scan_out`` outside shift, against ``clk`` with the same driver
and load. Those budgets are met inside the block and concern you only if you
time the partition alone.

The views stage writes one plain SDC for each mode of both levels,
``rosario_bie_<mode>.sdc`` and ``rosario_quad_<mode>.sdc`` for func, shift,
capture and bist. Each is written from the final database with its clock
tree, so every budget is a number against a named reference register, with
the mode's case analysis, the reset and crossing exceptions, the driving
cells and the loads, and it needs no script to read. Because they name
pins inside the block, these files serve flat timing with the final
netlists. With the Liberty views alone, you apply the budgets in the table
above.

Power
-----

Each rail has six taps, one at each end of the three TopMetal1 trunks. Each
tap is a block pin on TopMetal1 that reaches 5 µm into the block from the
north or south edge, over the full width of its straps. No feed points are
set in the sign-off configuration, so sign-off fed each rail over these
pins, all at the same ideal supply.

A pixel bank is read only when a point needs a new word, which happens for
about 27% of the points over the workload, and the bank's ``A_MEN`` and
``A_REN`` stay low for the others (Pixel banks section of the Rosario-BIE
specification). The partition therefore draws less current on the workload
than in BIST, 24.09 mW against 41.73 mW (run r30). Both of the top's power runs
count each partition at its BIST power of 41.73 mW, the larger of its two
runs. The block then draws 203.55 mW in the BIST run and 187.37 mW in the
workload run (run r30).

The currents below are 1.25 times the larger power of the whole block. At
1.25 x 203.55 mW and 1.20 V each rail carries 212.0 mA, 35.3 mA a tap on
average. The share of each tap comes from the static drop analysis of the
BIST run, scaled by 1.25 (run r30, ``make integration-figures``):

============ ====== ============================= ============================= ======= =======
Trunk        Edge   ``VDD`` shapes, x (µm)        ``VSS`` shapes, x (µm)        ``VDD`` ``VSS``
                                                                                (mA)    (mA)
============ ====== ============================= ============================= ======= =======
West channel south  1,379.64 to 1,386.64          1,390.64 to 1,397.64          8.0     10.9
Spine        south  7 of 10 µm, 1,412.39 to       7 of 10 µm, 1,444.93 to       78.7    86.9
                    1,812.83                      1,845.37
East channel south  1,860.12 to 1,867.12          1,871.12 to 1,878.12          7.2     9.0
West channel north  1,379.64 to 1,386.64          1,390.64 to 1,397.64          10.2    9.8
Spine        north  7 of 10 µm, 1,412.39 to       7 of 10 µm, 1,444.93 to       98.7    87.4
                    1,812.83                      1,845.37
East channel north  1,860.12 to 1,867.12          1,871.12 to 1,878.12          9.2     8.2
============ ====== ============================= ============================= ======= =======

The spine's taps carry more than four fifths of the current, so the chip's
straps to them must be the widest. Every tap carries less than in release
1.1, which counted each partition at its workload power of 46.53 mW and
gave 232.1 mA a rail (run r23), so straps sized for release 1.1 still
serve.

The static drop inside the block, summed over the levels, is 0.664%
(7.97 mV at 1.20 V) against the specification's 2% (Budgets section of the
Rosario-BIE specification). Each level's drop in each run is scaled in
proportion to 1.25 times the level's larger power, and the larger of the
two scaled drops counts. At both levels that is the workload's drop. The
partition takes 0.045% and the top 0.619% (run r30, ``make power-runs`` and
``make check-ir``):

================ ============ ============ =================== ===========
Level            Workload     BIST         Drop at 1.25 x the  Limit
                 (mW, drop)   (mW, drop)   larger power
================ ============ ============ =================== ===========
``rosario_quad`` 24.09,       41.73,       0.045% (workload    0.6%
                 0.021%       0.018%       x 2.165)
``rosario_bie``  187.37,      203.55,      0.619% (workload    1.0%
                 0.456%       0.479%       x 1.358)
Sum                                        0.664%              2%
================ ============ ============ =================== ===========

For comparison, release 1.1 summed to 0.710% (run r23). The partition's
share rose from 0.031% although its power fell, because its workload drop
is now scaled by 2.165 up to 1.25 times its BIST power.

Power and drop were analysed at the typical corner (1.20 V, 25 °C). Because
the taps were ideal supplies, the drop in the chip's grid up to the taps
adds to these figures. The chip's grid must feed all six taps of each rail,
at one potential, and carry the currents in the table. If the block's cells
are to stay within 2% in all, the chip's grid may drop at most the
remaining 1.34% (16.0 mV) up to the taps.

Sign-off reports the current in every segment of the grid but does not check
it against the kit's limits, so electromigration was not checked in the
block or at its taps. The largest current in one segment of the block's
grid was 17.6 mA, on the second ``VDD`` strap of the spine from the west
(x 1,477.46 to 1,487.46 µm) next to its south tap, in the sign-off BIST run
before the factor of 1.25 (run r30). Release 1.1 gave 19.3 mA, also on a
``VDD`` strap of the spine next to its south tap (run r23). You must check
the chip's straps to the taps against the kit's current limits.

Fill and density
----------------

The block comes with its own metal fill. ``rosario_bie_metal_fill.gds``
holds the fill of Metal1 to Metal5 over the whole block, partitions
included, on the fill datatype (22) of each layer, in a top cell
``rosario_bie_metal_fill`` whose origin is the block's origin. Its one
other shape is the block's outline on ``prBoundary`` with the boundary
datatype (189/4), as in the block's GDS. The block's GDS and every other
view stay unfilled, and the sign-off judged them so.

**Merging.** Place ``rosario_bie_metal_fill`` at exactly the placement of
``rosario_bie``, and flatten it by one level into the cell that places the
block, so that its small fill cells sit in that cell. The kit's density
deck works on the hierarchy, and with the fill as one cell over the whole
block it took over ten times as long on a layer. Then run the kit's filler
over the chip. It draws Activ, GatPoly, TopMetal1 and TopMetal2 over the
block and every layer elsewhere, and keeps its spacing from the fill
already drawn: over the block it added 1,674 µm² on Metal1 and 85 µm² on
Metal2 to Metal5 together (125 MHz, run r37). Draw no other metal fill over
the block.

**What the fill holds.** Squares 2.42 µm wide, then 1 µm squares in what
is left, 0.42 µm apart on Metal2 to Metal5, and 3.5 and 1 µm squares
1.5 µm apart on Metal1. Every square keeps 0.42 µm from the layer's drawn
and pin shapes, 1.0 µm from TRANS, clear of the no-fill (datatype 23) and
slit (24) shapes and of the metal-fill exclusion layer (160/0), and
0.42 µm inside the block's outline, so your fill outside the block keeps
its spacing. The kit's fill tables and its extra fill rules (width,
spacing, distance to TRANS) pass on the filled copy of the top (``make
check-fill-rules``).

**Keep-outs.** Each of the 18 banks carries the kit's no-fill layers on
Metal1 to Metal4 over its outline: four in each partition's cell and two in
the top's. Keep them, and keep your fill out of them; the block's fill
does. Fill above the banks, on Metal5 to TopMetal2, is allowed. The block
asks for no other keep-out.

**Windows.** The kit's deck steps its 800 µm windows by 400 µm from the
chip's corner, so where a window falls on the block depends on where you
place it. The project checked every 800 µm window over the block, stepped
by 100 µm, with the block's metal and its fill only (``make
check-windows``): every window of Metal1 to Metal5 lies between 25 and
75% in both parts. The lowest windows, in %:

====== ============= ==============
Layer  125 MHz       133 MHz grade
====== ============= ==============
Metal1 27.93         28.87
Metal2 28.21         27.47
Metal3 26.52         25.75
Metal4 35.78         34.61
Metal5 31.75         33.92
====== ============= ==============

Metal3 has the least margin, about 1 point, over the spine. Windows that
reach past the block's outline also hold your metal, and are yours to
check with the kit's deck after your fill. The kit's density deck on the
filled copy of the top passes every window rule in both parts. These are
the figures of run r39, the record of 1.4's sources.

**Global density.** The kit's deck on the filled copy of the top, with the
block's fill and the kit's filler on the metal layers after it, in % of
the die (7,979,688 µm²), drawn plus fill (run r39). A shortfall is the
area of the layer that the chip must add elsewhere to meet a global
minimum.

========= ====== ======= =============== ====== ===============
Layer     Limit  125 MHz Shortfall (µm²) Grade  Shortfall (µm²)
========= ====== ======= =============== ====== ===============
Metal1    35-60% 31.81%  254,552         32.08% 233,007
Metal2    35-60% 39.13%  \-              38.52% \-
Metal3    35-60% 40.11%  \-              39.32% \-
Metal4    35-60% 46.19%  \-              46.00% \-
Metal5    35-60% 53.49%  \-              53.75% \-
TopMetal1 25-70% 35.08%  \-              35.11% \-
TopMetal2 25-70% 37.55%  \-              37.55% \-
========= ====== ======= =============== ====== ===============

Metal2 to Metal5 now meet the global minimum over the block, and only
Metal1 falls short, by 0.25 and 0.23 mm², which the chip must make up
outside the block. Activ and GatPoly fill stay yours: on these copies,
with the kit's filler drawing them, Activ reached 35.06% and 35.38%
against 35% and GatPoly 23.03% and 22.75%. Every window rule of the deck
passes on both parts' copies, Activ and Metal1 to Metal5, minimum and
maximum (run r39).

**Timing with fill.** The project carried the filled copy's fill into
scratch copies of both levels' final databases, tied to ground, since the
extractor does not model floating fill, extracted them (each partition copy
with the fill over it) and timed both levels and the chip flat in all four
modes at the slow and fast corners (``make fill-timing``). Setup was timed
with the fill tied to ground and hold also with the fill on the clock nets
only, and the worse counts. Every setup and hold slack stays
non-negative. The ECO left the setup and hold that the fill takes as
margin (Fill in the Rosario-BIE floorplan). The worst figures with the fill:

=========================== ================== ==================
Figure (flat, with fill)    125 MHz            133 MHz
=========================== ================== ==================
Setup, slow corner          +0.461 ns          +0.350 ns
Hold, fast corner, the      +0.049 ns          +0.034 ns
worse of the two ways
Largest setup loss, by      0.187 and 0.335 ns 0.194 and 0.119 ns
level (partition, top)
Largest hold loss at an     0.023 ns           0.027 ns
endpoint under 0.2 ns
Capacitance added,          9.1% and 4.3%      8.7% and 4.1%
partition and top
=========================== ================== ==================

These figures are those of run r39, the record of 1.4's sources.

The SPEF of each corner with the fill is in the hand-off
(``spef_with_fill/``): one for the top and one for each partition copy. Use
it to see what your fill will cost, and extract the chip again with your
own fill and time it flat in all four modes before tape-out.

Antenna
-------

The block's abstract gives antenna figures for 213 of its 216 signal pins:
the gate area behind each input (``ANTENNAGATEAREA``, model ``OXIDE1``),
the diffusion area of the driver behind each output and of the diode behind
an input that has one (``ANTENNADIFFAREA``), the metal and cut areas of the
block's own wire on each layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALMETALSIDEAREA``, ``ANTENNAPARTIALCUTAREA``), and the
largest ratios already reached inside (``ANTENNAMAXAREACAR``,
``ANTENNAMAXSIDEAREACAR``, ``ANTENNAMAXCUTCAR``). The three inputs that no
gate reads (``apb_addr[0]``, ``apb_addr[1]`` and ``apb_enable``) and the
supply pins carry none. The chip's antenna check must add the chip's wire to
these figures. An input without a diode states no diffusion area, and where
the chip's wire on it breaks the ratio, the chip adds a diode on its own
side of the pin.

Inside, the block holds 2,281 ``sg13g2_antennanp`` diodes: 2,277 in the
top's final netlist and one in each partition, on a net of the partition's
own logic (run r30). Of the top's diodes, 22 sit on its own input ports (19
on ``pix_data`` and one each on ``clk``, ``pix_sof`` and ``res_ready``).
The others stand beside the partitions' inputs and the gates that the
partitions' outputs drive, or were added by the antenna repair after global
routing.

Spare cells
-----------

The flow places groups of spare cells over the rows of both levels, with
instance names that begin with ``spare_``: 135 cells in each partition
and 120 at the top, 660 in all (run r30). Every input of a spare cell is
tied low by a tie cell of its group, its outputs are open, and no spare cell
is on a scan chain. The cells of a group and the groups' places are given
in the Spare cells section of the Rosario-BIE floorplan.

A metal-only change uses them as follows:

#. Choose the spare cells of the needed types in the group nearest the
   logic to change.
#. Cut each input that you use from its tie net and connect it to its new
   net, and connect the spare's output to the load, cutting the load from
   its old driver. A spare flop's clock and ``RESET_B`` and a spare clock
   gate's clock and enables are tied low like its other inputs, so you must
   connect every one of them that the change needs.
#. Draw the change on the metal and via layers alone, so that every base
   layer and the cells' placement stay as they are.
#. Extract the changed level again, time it flat in all four modes at both
   corners, and run sign-off's DRC, LVS and equivalence against the changed
   RTL.

A spare flop that is used stays off the chains, so the scan chain list
remains valid, but that flop is not tested by scan.

Hand-off views
--------------

``make handoff`` builds both levels through the views and the extracted
wires, if they are not already built, and gathers these files in
``build/handoff``, one folder for each kind of view:

=========================== ========================================================
View                        Files
=========================== ========================================================
GDS                         ``rosario_bie.gds``, the merged top with the four
                            partitions, the cells and the banks, and
                            ``rosario_quad.gds``, the partition alone, unfilled,
                            each bank marked with the no-fill layers on Metal1
                            to Metal4
Abstract (LEF)              ``rosario_bie.lef`` and ``rosario_quad.lef``
Liberty                     ``rosario_bie_<corner>.lib`` and
                            ``rosario_quad_<corner>.lib`` for the slow
                            (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast
                            (1.32 V, -40 °C, the banks' model at -55 °C)
                            corners
Netlists                    ``rosario_bie.v`` and ``rosario_quad.v``, the final
                            netlists with the scan chains, diodes and spare cells
SPEF                        ``rosario_bie_<corner>.spef`` and
                            ``rosario_quad_<corner>.spef`` for the same corners
SDC                         ``rosario_bie_<mode>.sdc`` and
                            ``rosario_quad_<mode>.sdc`` for func, shift, capture
                            and bist
Scan chains                 ``rosario_bie_scan_chains.txt``, every chain in shift
                            order from its ``scan_in`` to its ``scan_out`` port,
                            through the partitions
Metal fill                  ``rosario_bie_metal_fill.gds``, the block's own fill
                            on Metal1 to Metal5, to be merged over the block
                            (section Fill and density)
SPEF with the fill          ``rosario_bie_<corner>_with_fill.spef`` and
                            ``rosario_quad_<copy>_<corner>_with_fill.spef``
                            for each partition copy (``u_quad_sw`` and the
                            others), extracted with the block's fill and the
                            kit's filler over it tied to ground; not a
                            sign-off view
Checksums                   ``SHA256SUMS``, the sha256 of every other file
=========================== ========================================================

The merged GDS holds its own copies of the kit's cells and banks, and a
second copy of each from the partition's GDS carries the suffix ``$1``, so
you merge it with the same kit. Each SPEF is one nominal extraction whose
capacitance unit is scaled to its corner (1.12 times at the slow corner and
0.88 times at the fast one), so read each one only with its own corner's
Liberty.

To time the block flat inside the chip, read both netlists, link
``rosario_bie`` with its hierarchy, read the top's SPEF, and read the
partition's SPEF once for each of ``u_quad_sw``, ``u_quad_nw``,
``u_quad_ne`` and ``u_quad_se`` with that instance as its path. This is
what ``make flat-timing`` does for each mode at the slow and fast corners,
and its figures for run r30 are those of the Clocks section. To check a
copy of the hand-off, run ``sha256sum -c SHA256SUMS`` in its folder.

The 133 MHz grade
-----------------

The grade is the same block at 7.5 ns: the same outline, pins, TopMetal1
and TopMetal2 shapes, clearance, resets, port budgets in ns, fill rules,
antenna rules and spare cells. ``make handoff GRADE=133`` gathers the same
files as above from the grade's own layouts into
``build/grade_133/handoff``, with each mode's SDC at 7.5 ns (40 ns in
shift). What differs for integration:

* The layouts, netlists, views and SPEF are the grade's own. Do not mix
  them with the 125 MHz part's.
* The banks take their clock before the registers (The 133 MHz grade
  section of the Rosario-BIE floorplan), so the earliest sinks in the table
  below are banks.
* The top's input port buffers are ``sg13g2_buf_8`` at their ports, so each
  input presents that cell's pin to the chip, and its hold at the fast
  corner is thinner. The flat timing gives +0.033 ns from ``tap_tms`` into
  the TAP's state register, against +0.048 ns on the 125 MHz part's input
  ports (run r30). Release 1.1 of the grade had +0.015 ns on ``tap_tms``
  (run r26).
* The thinnest margins that the chip's fill takes from are the partition's
  setup slack of +0.230 ns at the slow corner (sign-off) and the hold of
  +0.033 ns on ``tap_tms`` (run r30).
* The power is higher by the clock rate, and so are the tap currents.

The nearest block shapes differ from the table under Clearance at the edges
only on Metal2, where none lies within 20.27 µm of the west edge, so the
clearance is the same. The top's final netlist holds 2,249 diodes, 2 of them
on its input ports (``pix_data[36]`` and ``res_ready``), and the partition's
holds none (run r30).

Clocks, measured flat as above on the grade's layouts at commit 44b5ce0
(run r30):

======= ====== ========= ======== ============== ===== ==============
Mode    Corner Earliest  Latest   Mean latency   Skew  Banks, mean
                (ns)      (ns)     (ns)           (ns)  (ns)
======= ====== ========= ======== ============== ===== ==============
func    slow   2.897     3.906    3.049 to 3.720 0.671 3.049 to 3.146
func    fast   1.166     1.580    1.227 to 1.505 0.278 1.227 to 1.271
shift   slow   2.897     3.906    3.049 to 3.720 0.671 3.049 to 3.146
shift   fast   1.166     1.580    1.227 to 1.505 0.278 1.227 to 1.271
capture slow   2.897     3.906    3.049 to 3.720 0.671 3.049 to 3.146
capture fast   1.166     1.580    1.227 to 1.505 0.278 1.227 to 1.271
bist    slow   2.897     3.906    3.049 to 3.720 0.671 3.049 to 3.146
bist    fast   1.166     1.580    1.227 to 1.505 0.278 1.227 to 1.271
======= ====== ========= ======== ============== ===== ==============

The registers alone span 3.257 to 3.720 ns of mean latency at the slow
corner and 1.327 to 1.505 ns at the fast one. Both clock targets hold: 3.906
ns of insertion delay against 5.1 ns, and 0.671 ns of skew against 0.8 ns.
The reference register of the grade's hand-off SDC is
``u_merger.push_data[23]``, with a mean latency of 3.555 ns at the slow
corner and 1.421 ns at the fast corner. In shift mode the flat timing leaves
1.291 ns of hold slack at the fast corner from ``clk`` into ``apb_clk``
flops and at least 14.3 ns of setup slack between the clocks (run r30). The
chip must therefore deliver the grade's ``apb_clk`` no later than 1.291 ns
after ``clk`` in shift mode.

Power and drop of the grade, at 133 MHz, are found as in the Power section
(run r30). The partition draws 25.81 mW on the workload and 43.88 mW in
BIST, and the top counts it at 43.88 mW in both runs. The block draws
214.21 mW in the BIST run and 197.12 mW in the workload run. At
1.25 x 214.21 mW and 1.20 V each rail carries 223.1 mA, 37.2 mA a tap on
average:

============ ====== ======= =======
Trunk        Edge   ``VDD`` ``VSS``
                    (mA)    (mA)
============ ====== ======= =======
West channel south  8.4     11.4
Spine        south  82.5    91.2
East channel south  7.6     9.5
West channel north  10.8    10.3
Spine        north  104.2   92.1
East channel north  9.7     8.6
============ ====== ======= =======

================ ============ ============ =================== ===========
Level            Workload     BIST         Drop at 1.25 x the  Limit
                 (mW, drop)   (mW, drop)   larger power
================ ============ ============ =================== ===========
``rosario_quad`` 25.81,       43.88,       0.046% (workload    0.6%
                 0.021%       0.019%       x 2.125)
``rosario_bie``  197.12,      214.21,      0.652% (workload    1.0%
                 0.480%       0.504%       x 1.358)
Sum                                        0.698%              2%
================ ============ ============ =================== ===========

The sum of 0.698% (8.37 mV) leaves the chip's grid at most 1.30% (15.6 mV)
up to the taps. Release 1.1 of the grade summed to 0.753% (run r26). The
largest current in one segment was 18.5 mA, on the same ``VDD`` strap of the
spine next to its south tap, in the sign-off BIST run before the factor of
1.25 (run r30).
