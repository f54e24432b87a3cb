Rosario-BIE integration notes
=============================

Rosario-BIE is placed on the chip as one hard block, ``rosario_bie``. It
holds the four quadrant partitions (``rosario_quad``) two by two about a
vertical spine, the spine's logic and its two reference banks, and the 16
pixel banks inside the partitions. You place it from its abstract and its
merged GDS, and time it from its Liberty views, or flat from its netlists
and extracted wires. Every figure below comes from the final layouts of run
r23, which passed sign-off at both levels, unless it names another source.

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
   (run r23, ``make integration-figures``).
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
Layer      Nearest block shape (run r23)        Spacing    Clearance the chip
                                                (µm)       leaves (µm)
========== ==================================== ========== ====================
Metal1     18.68 µm in, north and south         0.60       none
Metal2     0.70 µm in, south                    0.60       none
Metal3     pins at the west and east edges,     0.24       0.24 at the west and
           0.73 µm in at the south                         east edges
Metal4     pins at the south edge, 0.38 µm in   0.24       0.24 at the south
           at the west and east                            edge
Metal5     0.74 µm in, south                    0.60       none
TopMetal1  taps and trunk ends at the north     1.64       1.64 at the north
           and south edges, 29.76 µm in at the             and south edges
           west and east
TopMetal2  25.24 µm in, north                   5.00       none
========== ==================================== ========== ====================

On Metal4 the shapes 0.38 µm in from the west and east edges are the
router's 0.2 µm jogs beside the pixel and result pins, at most 3.6 µm long,
so the 0.60 µm rule cannot apply to them and 0.24 µm does.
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
final netlists, their extracted wires and 5% OCV, in every mode (run r23).
The earliest figure is the smallest early arrival and the latest the
largest late arrival at any sink. The mean latency of a sink lies midway
between its early and late arrival, and the skew is the spread of the mean
latency over all sinks.

======= ====== ========= ======== ============== ===== ==============
Mode    Corner Earliest  Latest   Mean latency   Skew  Banks, mean
                (ns)      (ns)     (ns)           (ns)  (ns)
======= ====== ========= ======== ============== ===== ==============
func    slow   2.893     3.680    3.046 to 3.505 0.459 3.093 to 3.211
func    fast   1.241     1.534    1.306 to 1.461 0.155 1.306 to 1.361
shift   slow   2.893     3.680    3.046 to 3.505 0.459 3.093 to 3.211
shift   fast   1.241     1.534    1.306 to 1.461 0.155 1.306 to 1.361
capture slow   2.893     3.680    3.046 to 3.505 0.459 3.093 to 3.211
capture fast   1.241     1.534    1.306 to 1.461 0.155 1.306 to 1.361
bist    slow   2.893     3.680    3.046 to 3.505 0.459 3.093 to 3.211
bist    fast   1.241     1.534    1.306 to 1.461 0.155 1.306 to 1.361
======= ====== ========= ======== ============== ===== ==============

The clock paths do not change with the mode, so the four modes give the
same figures. The block meets both of the specification's clock targets
(Floorplan section of the Rosario-BIE specification):

* The insertion delay of at most 5.1 ns bounds the latest arrival at every
  flop and bank, counted from the ``clk`` pin. It caps the latency that the
  chip's tree must match at the camera-interface and reject-timing blocks,
  which share the clock root with this block. The block reaches 3.680 ns at
  the slow corner.
* The skew of at most 0.8 ns bounds the spread of mean latency over every
  flop and bank of the block, the partitions' included. The block reaches
  0.459 ns at the slow corner.

The pixel and result budgets count from the clock at a reference register,
which the hand-off SDC names in each ``-reference_pin``. It is the top's
register whose latency lies nearest the mean of the top's own registers,
and its mean latency in the flat timing is 3.368 ns at the slow corner and
1.412 ns at the fast corner (run r23). You should bring the
camera-interface and reject-timing registers to that latency from the
common root. Any difference moves the
budgets of ``pix_*`` and ``res_*`` by the same amount. Each Liberty view
also carries the minimum and maximum clock tree path from ``clk`` as a
function of the slew at the pin, for a chip-level tree builder that reads
only the views.

``apb_clk`` and ``tap_tck`` are asynchronous to ``clk`` and to each other in
the func, capture and bist modes. Their trees inside the block reach 0.527
and 1.619 ns at the slow corner, with 0.022 and 0.075 ns of skew (run r23),
and they need no balancing with ``clk``. In shift mode the tester runs
``apb_clk`` at the shift rate (40 ns), in phase with ``clk``, because the
chains pass from the ``apb_clk`` flops into the ``clk`` flops through a
lockup latch. The constraints then time the two clocks as one. The flat
timing in shift mode leaves 1.319 ns of hold slack at the fast corner on
the paths from ``clk`` into ``apb_clk`` flops and at least 14.9 ns of setup
slack between the clocks (run r23). The chip must therefore deliver
``apb_clk`` to its pin no later than 1.319 ns after ``clk`` reaches its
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
                                An APB access started during the reset ends
                                with ``apb_slverr``, and so does one in
                                flight unless the core had answered it. The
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
configuration (run r23). Each figure is the delay outside the block, from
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

The currents below are 1.25 times the larger power of the whole block. The
BIST run draws 222.83 mW, with each partition counted at its workload power
of 46.53 mW, and the workload run 206.64 mW (run r23). At 1.25 x 222.83 mW
and 1.20 V each rail carries 232.1 mA, 38.7 mA a tap on average. The share
of each tap comes from the static drop analysis of the BIST run, scaled by
1.25:

============ ====== ============================= ============================= ======= =======
Trunk        Edge   ``VDD`` shapes, x (µm)        ``VSS`` shapes, x (µm)        ``VDD`` ``VSS``
                                                                                (mA)    (mA)
============ ====== ============================= ============================= ======= =======
West channel south  1,379.64 to 1,386.64          1,390.64 to 1,397.64          8.8     11.9
Spine        south  7 of 10 µm, 1,412.39 to       7 of 10 µm, 1,444.93 to       86.2    95.1
                    1,812.83                      1,845.37
East channel south  1,860.12 to 1,867.12          1,871.12 to 1,878.12          7.9     9.9
West channel north  1,379.64 to 1,386.64          1,390.64 to 1,397.64          11.2    10.7
Spine        north  7 of 10 µm, 1,412.39 to       7 of 10 µm, 1,444.93 to       107.9   95.5
                    1,812.83                      1,845.37
East channel north  1,860.12 to 1,867.12          1,871.12 to 1,878.12          10.1    9.0
============ ====== ============================= ============================= ======= =======

The spine's taps carry more than four fifths of the current, so the chip's
straps to them must be the widest.

The static drop inside the block, summed over the levels at 1.25 times each
level's larger power, is 0.710% (8.52 mV at 1.20 V) against the
specification's 2% (Budgets section of the Rosario-BIE specification). The
partition takes 0.031% and the top 0.678% (run r23, ``make power-runs`` and
``make check-ir``):

================ ============ ============ =================== ===========
Level            Workload     BIST         Drop at 1.25 x the  Limit
                 (mW, drop)   (mW, drop)   larger power
================ ============ ============ =================== ===========
``rosario_quad`` 46.53,       42.49,       0.031%              0.6%
                 0.022%       0.023%
``rosario_bie``  206.64,      222.83,      0.678%              1.0%
                 0.503%       0.526%
Sum                                        0.710%              2%
================ ============ ============ =================== ===========

Power and drop were analysed at the typical corner (1.20 V, 25 °C). Because
the taps were ideal supplies, the drop in the chip's grid up to the taps
adds to these figures. The chip's grid must feed all six taps of each rail,
at one potential, and carry the currents in the table. If the block's cells
are to stay within 2% in all, the chip's grid may drop at most the
remaining 1.29% (15.5 mV) up to the taps.

Sign-off does not analyse current density, so electromigration was not
checked in the block or at its taps. The largest current in one segment of
the block's grid was 19.3 mA on a spine strap of ``VDD`` next to its south
tap, in the BIST run before the factor of 1.25 (run r23). You must check
the chip's straps to the taps against the kit's current limits.

Fill and density
----------------

No metal or active fill is drawn in the block. Its rows are filled with
``sg13g2_fill_1`` to ``_8`` only, and sign-off checks no density rule. The
chip must draw the fill on every layer, over the block as well, to meet
the kit's density rules for the whole die.

The block's SPEF and Liberty views were extracted without fill, so they
leave out the fill's capacitance. Fill adds capacitance to the block's wires
and takes from its margins, of which the thinnest are the partition's
setup slack of +0.455 ns at the slow corner and its hold slack of
+0.029 ns at the fast corner (run r23 sign-off). You should extract the
block again with the chip's fill and time it flat in all four modes before
tape-out.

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

Inside, the block holds 2,283 ``sg13g2_antennanp`` diodes, all in the
top's final netlist; the partition's final netlist holds none (run r23).
Of the top's diodes, 19 sit on its own input ports (15 on ``pix_data``, 2
on ``pix_mold``, and one each on ``pix_valid`` and ``tap_tck``). The others stand beside the partitions' inputs and the gates
that the partitions' outputs drive, or were added by the antenna repair
after global routing.

Spare cells
-----------

The flow places groups of spare cells over the rows of both levels, with
instance names that begin with ``spare_``: 135 cells in each partition
and 120 at the top, 660 in all (run r23). Every input of a spare cell is tied low by a tie cell of its group,
its outputs are open, and no spare cell is on a scan chain. The cells of a
group and the groups' places are given in the Spare cells section of the
Rosario-BIE floorplan.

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
                            ``rosario_quad.gds``, the partition alone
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
and its figures for run r23 are those of the Clocks section. To check a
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
* The banks take their clock before the registers (``doc/floorplan.rst``,
  The 133 MHz grade), so the earliest sinks in the table below are banks.
* The top's input port buffers are ``sg13g2_buf_8`` at their ports, so each
  input presents that cell's pin to the chip, and its hold at the fast
  corner is thinner: +0.015 ns flat on ``tap_tms``.
* The power is higher by the clock rate, and so are the tap currents.

Clocks, measured flat as above on the grade's layouts at commit 015ed10
(run r26):

======= ====== ========= ======== ============== ===== ==============
Mode    Corner Earliest  Latest   Mean latency   Skew  Banks, mean
                (ns)      (ns)     (ns)           (ns)  (ns)
======= ====== ========= ======== ============== ===== ==============
func    slow   2.645     3.561    2.784 to 3.391 0.607 2.784 to 2.917
func    fast   1.098     1.477    1.156 to 1.407 0.251 1.156 to 1.207
shift   slow   2.645     3.561    2.784 to 3.391 0.607 2.784 to 2.917
shift   fast   1.098     1.477    1.156 to 1.407 0.251 1.156 to 1.207
capture slow   2.645     3.561    2.784 to 3.391 0.607 2.784 to 2.917
capture fast   1.098     1.477    1.156 to 1.407 0.251 1.156 to 1.207
bist    slow   2.645     3.561    2.784 to 3.391 0.607 2.784 to 2.917
bist    fast   1.098     1.477    1.156 to 1.407 0.251 1.156 to 1.207
======= ====== ========= ======== ============== ===== ==============

The registers alone span 3.013 to 3.391 ns of mean latency at the slow
corner and 1.255 to 1.407 ns at the fast one. Both clock targets hold: 3.561
ns of insertion delay against 5.1 ns, and 0.607 ns of skew against 0.8 ns.

Power and drop of the grade, at 133 MHz, as in the Power section (run r26):

The BIST run draws 237.48 mW and the workload 220.37 mW; each partition's
workload draws 49.67 mW. At 1.25 x 237.48 mW each rail carries 247.4 mA,
41.2 mA a tap on average, the spine's taps 91.6 and 115.2 mA of ``VDD``
(south, north). The static drop summed over the levels is 0.753%: 0.030%
in the partition and 0.724% at the top, against 0.6%, 1.0% and 2%.
