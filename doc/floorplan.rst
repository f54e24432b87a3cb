Rosario-BIE floorplan
=====================

The die holds four copies of the partition ``rosario_quad`` two by two about
a vertical spine, which carries the top level's logic and its two reference
banks. Every partition has its pins on the edge that faces the spine, and
its pins cluster toward the die centre, where the combiner and the
sequencer sit. The outlines below are derived from the placed cell area of
both levels and checked after placement by the floorplan check.

Partition outline
-----------------

The partition is sized so that its cells and banks fill 63% of the core at
placement, which is where the floorplan check measures it, so the cell area
is that of the placed partition after scan and the placement's repairs:

===================================================== ============
Term                                                  Area (µm²)
===================================================== ============
Placed cells (27,468 cells, 3,081 scan flops)         420,070
Four banks of 784.48 x 191.34 µm                      600,410
Core at 63% utilization                               1,619,810
===================================================== ============

These are the figures of run r14. On the frozen RTL (run r23) the placed
partition holds 27,710 cells of 424,258 µm², spare cells included, which
fill 63.3% of the same core.

The partition's height is the one free choice, and it is set so that the
die comes out at 4:3 once the spine (see below) is sized for the same
height. With A the partition's core area, S the spine's area and h the
partition's height, the die measures::

   (2 x 20.16 + 2 x 24.96 + 2 A / h + S / (2 h + 22.68)) by (2 x 18.90 + 2 h + 22.68) µm,

which is 4:3 at h = 1,193 µm. Rounded to 316 rows, the core is
1,356.00 x 1,194.48 µm (2,825 sites by 316 rows), which gives 63.0%. The
die and the core coincide, so the pins lie on the core edge. The clock
tree, timing repair and hold cells then add about 5% to the cell area, so
the routed partition is about 64% full.

Banks
~~~~~

In the partition's own frame (the SW copy, R0) the four banks form a column
along the west edge, flush with the north edge. They are placed as two
facing pairs. The lower bank of each pair is mirrored (MX), so the pins of
both banks, all on their lower edge, face one pin channel of 90.72 µm. That
channel holds the capture registers of both banks (128 scan flops), the
byte selects and the BIST compare, about 20,000 µm² of cells, and leaves
room for the read buses to run east. The pairs stand 11.34 µm apart, back
to back. The column is 958.14 µm tall, so 236.34 µm of core remain below
it, and the logic takes the 566.52 µm wide region east of the column. The
channel was first 60.48 µm wide, which overflowed global routing (run r10).

A keep-out of 5 µm surrounds every bank. Rows inside it are cut and a hard
placement blockage covers it, so neither the placer nor legalization can
put a cell there.

Pins
~~~~

All 564 signal pins lie on the east edge on Metal3, two tracks (0.84 µm)
apart, grouped by bus with a gap of 4.2 µm between groups. They start at
the north end, in this order: ``scan_``, ``prj_``, ``cof_``, ``edg_out_``,
``edg_in_``, ``seq_``, ``clk``, ``rst_n``, ``ref_``, ``run_``, ``wr_``,
``bist_`` and ``cfg_``. The row spans 530.5 µm. Because every copy is
turned so that the north end of its east edge lies at the die centre, the
widest buses meet the combiner over the shortest wires.

The 17 scan pins come first because the chains pass from SW to NW and from
NE to SE, and those copies face each other across a horizontal channel.
With the scan pins at the north end, each of these hops crosses only the
22.68 µm channel. At the far end of the row they ran about 1.1 mm.

Grid
~~~~

Signals route on Metal2 to Metal5. The supply is built as follows:

* Metal1 rails follow the rows.
* TopMetal1 straps of 6 µm at a pitch of 50.4 µm run north to south and are
  the partition's supply pins.
* Over each bank, Metal5 straps of 2.8 µm at a pitch of 22.68 µm cross the
  bank's upright Metal4 pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and
  join the TopMetal1 straps. The pitch puts at least one ``VDD`` strap over
  the short ``VDD!`` pins, which cover only the lowest 38.8 µm of a bank.

``VDD!`` and ``VDDARRAY!`` are both connected to ``VDD``.

Top outline
-----------

The spine is sized so that the top's cells and the reference banks fill 62%
of it at placement. The top's cells are taken as placed, after scan and
placement repair:

===================================================== ============
Term                                                  Area (µm²)
===================================================== ============
Placed cells (15,920 cells after scan and repair)     380,908
Two reference banks                                   300,205
Spine at 62% utilization                              1,098,569
===================================================== ============

On the frozen RTL (run r23) the placed top holds 16,214 cells of
385,930 µm², spare cells included, which fill 62.5% of the spine.

With the spine as tall as the core (2,411.64 µm), this gives a width of
455.53 µm, rounded to 455.52 µm on the site grid. The sizes follow from
the partition and a few fixed margins:

================================ =========== ===============================
Item                             Size (µm)   Reason
================================ =========== ===============================
Margin, east and west            20.16       Pins and trunk ends, on the
                                             site grid
Margin, north and south          18.90       Pins and taps, on the row grid
Vertical channels                24.96       Trunks, at most 25 µm
Horizontal channels              22.68       Pixel and result buses, at
                                             most 25 µm
Spine width                      455.52      62% of the spine
Core height                      2,411.64    Two partitions and a channel
Die                              3,257.76 x  4:3 within 0.3%, 7.98 mm²
                                 2,449.44
================================ =========== ===============================

Because the clock tree, hold cells and the antenna diodes at the partition
pins are added after placement, the routed spine is 65.8% full (run r23).

The partitions sit at the corners of the core, SW in R0, NW in MX, SE in MY
and NE in R180. The channels and the margins hold no cells. The rows are
trimmed back to the spine and the channels are covered by hard placement
blockages.

The two reference banks are turned (R90) and stand against the south and
north ends of the spine on its west side, so their pins face east into the
strip beside them. The south strip holds the APB registers, the TAP and the
BIST controller next to their pins, and the sequencer, combiner, pixel
writer and merger fill the band between the banks.

Top pins
~~~~~~~~

===================================== ========= ===========================
Ports                                 Edge      Place
===================================== ========= ===========================
``pix_*``                             west      Metal3, centred on the
                                                mouth of the NW and SW
                                                channel
``res_*``                             east      Metal3, centred on the
                                                mouth of the NE and SE
                                                channel
``clk``, ``rst_n``, ``scan_*``,       south     Metal4 at 0.96 µm, in the
``tap_*``, ``apb_*``                            strip east of the south
                                                bank, clock first
===================================== ========= ===========================

Top grid
~~~~~~~~

Signals route on Metal2 to TopMetal1, and the supply straps run on
TopMetal2 (10 µm at 75.6 µm) from east to west across the whole die. They
meet the partitions' TopMetal1 pins wherever they cross them. Because
TopMetal2 runs east to west, north to south trunks on TopMetal1 carry the
current from the taps:

* In the spine, seven straps of 10 µm per rail (70 µm per rail), which also
  land on the reference banks' Metal4 pins.
* In each vertical channel, one strap of 7 µm per rail.

Each trunk reaches the north and south edges of the die, where a tap (a
block pin on TopMetal1) is made for each rail, so every rail has six taps.
The channel straps are narrower than the 10 µm that the plan estimated,
because the grid builder drops a strap that comes within about 3.5 µm of a
partition's abstract or within 2 µm of its partner. The static drop shows
that the trunks are wide enough. At 1.25 times the larger of the workload
and BIST power, the top drops 0.678% and the partition 0.031%, 0.710% in
all against the specification's 2% (run r23, ``make check-ir``). The
spine's taps carry more than four fifths of each rail's current.

Scan
----

Every flop outside the TAP is swapped for its scan twin after the
floorplan. The chains are stitched after global placement, by location:

* In the partition, the flops are cut into eight bands of equal count from
  south to north. Each band ends in a lockup latch (``sg13g2_dllrq_1``,
  ``RESET_B`` tied high) that is placed beside its ``scan_out`` pin and
  takes ``clk`` ahead of every clock gate. The wire back from a distant
  band then lies ahead of the latch, where it has the whole cycle. Beside
  the last flop, that wire fell into the half cycle that the latch leaves
  to the next partition, and the crossing from NW to NE missed setup by
  0.07 ns in the func, capture and bist modes.
* At the top, each chain runs from ``scan_in`` through SW, NW, NE and SE
  and then through one segment of the spine. The segment takes the flops
  on ``apb_clk`` and other clocks first, with a lockup latch at each clock
  change. It ends on the ``clk`` flop closest to its ``scan_out`` pin,
  which is moved beside that pin before legalization. A synchronizer's
  first stage never ends a chain. The spine's ``clk`` flops are cut into
  bands from the south, so the chain that takes the ``apb_clk`` flops
  beside the south pins also takes the southmost band.

Each band is walked as a serpentine, and the stitcher chooses its form
from the placement. It tries stripes across either axis, from either end,
in any number down to four flops a stripe, and keeps the one with the
shortest Manhattan length from the band's entry to its exit. In the
partition these are the chain's two pins, and at the top the last
partition's ``scan_out`` pin and the segment's end flop. The stitch log
gives the form and the length of each chain. The scan nets must stay
under 5% of the routed wire at each level, which ``make check-routed``
measures.

Timing-driven placement buffers the ties that hold ``scan_out`` low in the
RTL and the scan nets that the RTL runs between the partitions. When the
stitcher rewires such a net, it removes every cell that fed only the old
connection and every repeater that it fed. Every stage that saves a
database fails on a cell input that nothing drives.

Spare cells
-----------

The flow places spare cells at both levels, so that a logic fix after
tape-out can be made in metal alone. Each group holds the kit's common
cells:

========================= ===== ==============================
Cell                      Count Use
========================= ===== ==============================
``sg13g2_inv_2``          2     Inversion, small buffering
``sg13g2_buf_4``          1     Buffering a moved or long net
``sg13g2_nand2_2``        2     Gating and decode fixes
``sg13g2_nor2_2``         2     Gating and decode fixes
``sg13g2_mux2_2``         1     Select fixes
``sg13g2_sdfrbpq_1``      2     A register, with a reset
``sg13g2_slgcp_1``        1     A clock gate with test enable
``sg13g2_tielo``          4     Ties, at most 8 inputs each
========================= ===== ==============================

A group has 15 cells of about 280 µm². Nine groups stand in each partition,
on a grid of three by three over its rows, and eight in the spine, two
across and four along it. A group at a grid point that falls on a bank goes
to the nearest row, which puts three of the partition's groups in the bank
pin channels among the capture registers. That gives one group for every
0.18 mm² of the partition's core and 0.14 mm² of the spine, so that a fix
finds its cells within about 300 µm.
The groups add 135 cells (2,515 µm²) to each partition and 120 cells
(2,235 µm²) to the top, 0.6% of each level's cell area, so utilization
stays within the floorplan check's band (63.3% and 62.5% at placement,
run r23).

The groups are added in the placement stage after the chains are stitched,
so none of their flops is on a chain, and the chain list leaves them out by
their names (``spare_*``). Every input is tied low, the reset and clock
pins included, and every output is open. The placement's legalization
places them with the rest, and they are then fixed in place and marked
don't-touch with their tie nets, so the clock tree, the repairs and the ECO
neither move, resize nor remove them. The cell counts that are compared
with the specification's estimates leave them out.

Clock tree
----------

The tree is built on ``clk`` at each level after placement (``make cts-quad``
and ``make cts-top``). The top builds its tree against the partition's
timing views, whose clock tree paths give the latency from the partition's
``clk`` pin to its earliest and latest register, so the four partition pins
are balanced with the spine's own registers and banks. ``apb_clk`` and
``tap_tck`` get trees of their own.

The insertion delay limit of 5.1 ns and the skew limit of 0.8 ns hold at
every flop and bank of the whole die, so they are shared out between the
levels:

================================ =========== ===========================
Share                            Limit (ns)  Reason
================================ =========== ===========================
Partition, root to register      about 1.7   Nine to eleven stages of
                                             buffers at fanout 8
Top, ``clk`` pin to partition    about 2.0   About 1.2 mm from the south
pins and spine registers                     pin to the die centre
Skew inside the partition        0.25        ``-max_skew`` of the tree
Skew of the top's tree           0.30        ``-max_skew`` of the tree
================================ =========== ===========================

The leaves drive 8 sinks at most, because the kit's fanout limit of 8 holds
on clock nets too, and a leaf's sinks lie within 100 µm of each other.
Without that bound the tree builder once put both reference banks, 1,627 µm
apart, on one leaf in the middle of the spine, and their clock pins saw
0.33 ns of slew. The tree is built from ``sg13g2_buf_4``, ``_8`` and
``_16`` with a ``sg13g2_buf_16`` at the root, and aims at 250 ps of slew at
the registers. Hold into a bank rises with the slew at its clock pin, so
the stage fails if a bank clock pin has more than 0.15 ns of slew at the
slow corner.

The tree builder puts a buffer on the trunk every 250 µm at the top and
every 400 µm in the partition. Release 1.1 used 250 µm at both levels, and
its partition tree was 13 to 14 stages deep, with 63 buffers or inverters
that drove a single load, most of them repeaters on the trunk. Neither the
balance nor the insertion limit needed them, since the leaves hold the
skew and the whole die's insertion had 1.5 ns to spare. At 400 µm the tree
is shorter and draws less, and its skew stays within the partition's
0.25 ns. At 600 µm the skew reached 0.31 ns, so the partition keeps
400 µm. The figures are those of the power runs on the workload at the
typical corner (``make power-groups``) and of the tree builder at the
slow corner:

================================ ============= ============= ============= =============
Partition clock network          1.1, 125 MHz  1.2, 125 MHz  1.1, 133 MHz  1.2, 133 MHz
================================ ============= ============= ============= =============
Cells in the network             672           623           605           595
Stages to a register             13 to 14      9 to 10       11 to 12      9 to 11
Buffers or inverters driving one 63            17            36            15
load
Latency in the tree builder (ns) 1.87 to 2.04  1.44 to 1.67  1.70 to 1.95  1.63 to 1.79
Skew in the tree builder (ns)    0.17          0.23          0.25          0.16
Whole die, insertion and skew    3.55, 0.35    3.24, 0.38    3.45, 0.55    3.70, 0.56
(ns, ``make check-clocks``)
Clock network power (mW)         4.95          4.27          5.09          4.39
Share of the workload power      10.6%         17.7%         10.2%         17.0%
================================ ============= ============= ============= =============

On the 1.2 placement at 125 MHz, a tree at 250 µm was 14 stages deep, with
43 cells of a single load, latency 1.74 to 2.00 ns and 0.26 ns of skew. The
network's share rises only because the banks no longer dominate the total.
The four clock gates in front of the bank capture registers count in the
network, and the capture registers' own clock power falls with them, in
the registers' group. The grade's whole-die insertion rose by 0.25 ns,
for a reason not traced, and stays 1.4 ns within the limit.

Once the tree stands, the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the tree's
mean arrival, and setup and then hold are repaired at the slow and fast
corners together. The margins are described under Timing repair below.

You check the tree with ``make check-clocks``, which runs
``scripts/check_clocks.tcl`` on each level's ``cts.odb`` (or on the
database named by ``DATABASE``). It takes the latency of a sink as the mean
of its early and late arrival, and the insertion delay as the late arrival,
at the slow and fast corners. At the top, a partition's registers count at
its pin's arrival plus the latencies in its view. Registers on ``apb_clk``
and ``tap_tck`` are left out. The check fails on a miss, and on a database,
view or arrival that it can't read.

Routing
-------

The partition routes signals on Metal2 to Metal5 and the top on Metal2 to
TopMetal1 (``make route-quad`` and ``make route-top``). Global routing runs
with these capacity adjustments:

=========== =========== =======
Layer       Partition   Top
=========== =========== =======
Metal2      0.2         0.0
Metal3      0.1         0.0
Metal4      0.1         0.0
Metal5      0.1         0.0
TopMetal1               0.0
=========== =========== =======

The spine needs every vertical track of Metal2 for the buses between the
partitions and the combiner, so the top takes no adjustment. In the
partition, the global router may not use Metal5 over a bank. The banks
block Metal1 to Metal4, so a wire there could only be reached by a
wrong-way jog on Metal5, which the detailed router could not clear.

The stage fails on any overflow. After global routing, timing is repaired
on the global routes and antenna faults are mended with ``sg13g2_antennanp``
diodes at a ratio margin of 10%. Detailed routing starts only when setup
misses by no more than 0.15 ns (about 2% of the period), because setup
reads worse on global routes than once the wires are extracted. At the top, a
diode is placed beside each partition input and beside each gate that a
partition output drives, before global routing. The partition's abstract
does give antenna figures at its pins, but a hardened block's abstract may
give none, and the diodes keep the top's nets within the rule either way.

After detailed routing, a timing ECO stage (``make eco-quad`` and
``make eco-top``) times the routed database on extracted wires and repairs
what is left, as described below. It writes ``eco.odb``, which the final
stage reads.

The final stage fills the rows with ``sg13g2_fill_1`` to ``_8`` only,
because decap cells break the kit's rule M1.b. It writes the final database,
DEF and netlist, and merges the DEF with the cells' and banks' GDS (and at
the top with the partition's GDS) in KLayout. The partition's LEF and
Liberty views are written from its final database with extracted wires, one
corner in each session, and the top is built on them.

Timing repair
-------------

Wire model
~~~~~~~~~~

Every stage estimates and extracts its wires the way sign-off does. The
kit's wire values for estimates set the cut resistance of Via1 to Via4 to
2 Ω, a tenth of the technology LEF's 20 Ω (4.0 and 2.2 Ω on the top
vias). The flow takes the LEF's values for the estimates and writes them
into the database, because extraction reads them from there. The kit's
extraction rules are nominal, and sign-off scales the extracted
capacitance to 1.12 times at the slow corner and 0.88 times at the fast
one. The flow scales the estimates' capacitance by the same factors at each
corner, and after routing it writes the extracted SPEF once and reads a
copy for each corner with its capacitance unit scaled. Setup is therefore
judged on the slow corner's wires and hold on the fast corner's.

Modes
~~~~~

The stages that place and repair (placement, clock tree, routing and the
ECO) read the constraints in the ``flow`` mode, which is ``func`` with
``scan_en`` free. The repairs then see the shift paths through ``SCD`` and
``SCE`` too. The final reports and the views stay in ``func``. At the top,
the flow also lifts the one-period bound between ``clk`` and the
asynchronous clocks off ``scan_en``, because shift mode times ``scan_en``
against ``apb_clk`` as one clock with ``clk``.

With ``scan_en`` free, ``buffer_ports`` would skip it, because
timing-driven placement has already split its net among buffers. The
placement stage therefore puts one ``sg13g2_buf_4`` between the port and
all its loads, and the repair builds the scan-enable tree from that buffer.
The placement and final stages fail unless the port drives exactly one
buffer and no net of the tree exceeds the kit's fanout limit of 8.

Hold margins
~~~~~~~~~~~~

Before routing, hold is repaired with a margin just under zero, which
stops the repair from padding paths that already meet hold. With a margin
of 0.1 ns everywhere, the top's hold cells had reached 2.44 to 2.58% of the
cell area, mostly on scan paths between the result queue's entries and at
the combiner's inputs. The banks' data, address and control pins get an
extra 0.10 ns, applied as hold uncertainty on the banks' clock pins during
the repair. On the partition's routed database, the hold slack at the bank
pins estimated from the placement was up to 0.13 ns (95th percentile)
better than the extracted slack, and from the global routes up to 0.07 ns,
so the margin covers the placement estimate at the clock tree stage and
leaves room on the global routes.

The ECO stage extracts the routed database and repairs load and slew,
because a hold cell added on the global routes can drive more wire than
its limit. It repairs setup if that fails, and then hold with the same
margin just under zero and 0.02 ns at the bank pins, where sign-off had
found the last misses. It legalizes the
new cells, removes the wires of every net whose pins were added, moved or
resized, and routes them again in one incremental global and detailed
route. Every repair stage fails if the hold cells that it adds come to 2%
of the cell area or more, and the ECO stage also fails on any router
violation.

Slew and load margins
~~~~~~~~~~~~~~~~~~~~~

Every slew and load repair keeps 20% of each slew limit and 10% of each
load limit in hand, because the estimated wires before routing are lighter
than the extracted ones. On long spine nets the gap is about two to one. A
1.44 mm net that the placement estimated at 1.12 ns of slew read 2.13 ns
once extracted, because its route zigzags between Metal3 and Metal5 where
the buses fill Metal2. The ECO stage therefore judges both margins on the
extracted wires after its own routing, and runs again (at most three
rounds) while any pin lies inside them. Before that rule, the ECO counted
only real violations, and the repaired net's new route left 2.472 ns
against 2.507 ns at sign-off (run r22). ``make check-margins`` prints the
ten worst pins of each limit on the final extracted wires of each level and
fails if one lies inside its margin. On run r23 the worst slew is 65.5% of its limit in
the partition and 75.3% at the top, and the worst load 86.5% and 81.7%.

Results at placement
--------------------

The placed figures of both levels, with the runs that made them, are kept
in the runs record.

The 133 MHz grade
-----------------

The speed grade uses the same RTL, outline, bank places, pins, grid, scan
and spare cells, with the core clock at 7.5 ns (``make GRADE=133``, in
``build/grade_133``). The trial timing of the 1.0 layouts at 7.5 ns (run
r25) put every class of paths at +0.41 ns or more but the bank reads:
-0.052 ns in the partition and -0.009 ns at the top. The grade's flow adds
the steps below; each is switched off for the 125 MHz part. The figures are
those of the grade's layouts at commit 015ed10 (run r26), unless they name
release 1.2.

Bank read paths
~~~~~~~~~~~~~~~

A read takes 6.77 ns from A_CLK to A_DOUT at the slow corner, and the bank's
output drives up to 64 fF for about 2.2 ps a femtofarad. In 1.0 the
timing-driven placement put a ``sg13g2_buf_1`` on each data output net
(0.134 ns on a 5 fF net in the partition, 0.207 ns on 25 fF at the top). The
grade takes these buffers out after global placement (256 in the
partition, 128 at the top), lets the load repair buffer again only the nets
whose wire needs it, and then marks every net on a data output
do-not-touch, so that no setup repair buffers it later
(``flow/common/bank_reads.tcl``). In the partition all 256 nets stay
direct. In release 1.1 the top's load repair buffered three of the 128
again (``u_refstore.u_bank1`` A_DOUT[60] to [62]), with 3 to 5 fF of wire
on either side of the buffer, which the bank's output would drive
unbuffered; why the repair chose them was not traced. They were the top's
three worst reads, +0.351 to +0.364 ns, against +0.444 ns for the worst
direct one (run r28, commit 45de07e, whose record lists the ten worst read
paths of each level before and after). Release 1.2 marks the top's nets
do-not-touch before the load repair, so all 128 stay direct, and the
top's reads keep +0.642 ns (run r30).

In release 1.2 each partition bank's 64 capture registers take their clock
through a clock gate, which opens on the edge after a functional read and
on the BIST collar's ``capture_due``. The gate sets the capture clock a
little later than the registers around it. At the slow corner in the
grade's partition, the capture registers' clock arrives at 1.68 to 1.88 ns,
the sampler's at 1.59 to 1.76 ns and the banks' at 1.35 to 1.51 ns (1.55 to
1.77, 1.43 to 1.58 and 1.39 to 1.57 ns at 125 MHz). The reads gain what the
paths behind the capture registers lose: the reads keep +0.401 ns at
7.5 ns and +0.542 ns at 8 ns, and the paths behind the capture registers
+2.793 ns and +3.002 ns (run r30).

Bank clock schedule
~~~~~~~~~~~~~~~~~~~

The banks take their clock earlier than the registers that capture the
read. The tree builder gives each bank, or each pair, a leaf buffer of its
own, since the capture registers stretch 380 µm along the bank's pin edge
and share no leaf with A_CLK. After the tree is built, each such leaf
buffer's input is moved one level up the tree, which takes one buffer's
delay off the bank clock alone and adds one load to a net within the
fanout limit of 8. The step fails if a leaf also clocks registers, if a net
would pass the limit, or if a bank's clock comes no earlier.

============================= ============== ============== ==============
Figure (slow corner)          Partition      Top            1.0 at 7.5 ns
============================= ============== ============== ==============
Bank clock earlier by         0.106 to 0.116 0.108 to 0.194 \-
                              ns             ns
Worst read path               +0.282 ns      +0.351 ns      -0.052 ns,
                                                            -0.009 ns
Setup at the banks' address,  +3.465 ns      +1.425 ns      +2.981 ns,
data and enable pins                                        +1.692 ns
Hold into the banks, fast     +0.056 ns      +0.133 ns      +0.093 ns,
corner                                                      +0.120 ns
Hold cells after the tree     1,696 µm²      \-             2,725 µm²
(partition)                                                 (1.0)
============================= ============== ============== ==============

Hold into a bank grows by the advance on each path, so the hold repair
after the tree, which keeps +0.10 ns at the banks' data pins, added 38% less
cell area in the partition than in 1.0; the final hold into the banks is
what the repair on the routed wires leaves at its +0.02 ns bank margin. The
setup left at the bank's inputs is over 1.4 ns at both levels, so the
advance costs nothing there.

Flat, at the slow corner, the banks' clock pins now arrive between 2.784 and
2.917 ns, earliest of all sinks, and the latest register at 3.391 ns, for
0.607 ns of skew against the limit of 0.8 ns, and 3.561 ns of insertion
delay against 5.1 ns.

Release 1.1 used no later capture clock. The paths behind the capture
registers kept +2.956 ns in the partition and +1.249 ns at the top, so the
measure that the plan asks for first showed room, but the direct wire and
the earlier bank clock closed the reads without moving their delay on. In
release 1.2 the partition's capture clock gates add a little delay, as
described under Bank read paths.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The grade's partition netlist, synthesized at 7.5 ns, placed by timing
alone, left single gcell edges one track over capacity at global route,
under the TopMetal1 straps, whose via stacks take vertical tracks, and
among the port buffers before the east pins. Three changes, each in the
grade's partition only, leave no overflow: placement aims at 80% of the
routing capacity where it is driven by routability (at 0.9 one edge and at
0.85 two stayed over), a 20 µm strip along the pin edge is held to 50%
density, and global routing does not weight nets by slack, since the
weighted routes left one edge over in each of three placements, in a
different spot each time. The repair on the global routes then restores
the timing.

At the top, the kept input port buffers are ``sg13g2_buf_8`` at their ports:
the result stream's ``res_ready``, 1.4 mm from its queue, lost 0.85 ns
between its port and a kept ``sg13g2_buf_1`` beside the logic, and setup
repair after the tree took back its own changes there. The ECO gives the
driver of a net still inside the slew margin the next stronger buffer: an
earlier grade layout kept a 1.45 mm spine net at 80.4% of its slew limit
through three rounds of slew repair. In run r26's layouts it upsized one
driver, in the partition.

Fill
----

Who fills
~~~~~~~~~

The block draws its own fill on Metal1 to Metal5 and hands it off as a GDS
of its own, ``rosario_bie_metal_fill.gds``, drawn flat over the whole top
with the partitions in place. The chip merges it and draws the rest with
the kit's filler: Activ, GatPoly, TopMetal1 and TopMetal2 over the block,
and every layer outside it. The block's signed GDS, database and views stay
unfilled, because the sign-off command's extraction reads the database and
not the GDS.

The chip can't be asked to draw this fill with the kit's filler. Run in
batch, the filler takes no spacing and keeps 1.5 µm between its squares on
Metal1 and Metal2 and 2.0 µm on Metal3 to Metal5, and its dialog sets only
those five spacings and draws squares only. At those spacings 16 to 29 of
the top's 800 µm windows stayed under 25% on each of Metal2 to Metal5 in
release 1.3 (run r33). The block's rows hold filler cells only
(``sg13g2_fill_1`` to ``_8``).

The block's fill
~~~~~~~~~~~~~~~~

``make metal-fill`` (``scripts/metal_fill.py``) draws the fill to the
kit's metal fill rules (the kit's layout rules, section Metal fill):

================================= =============================================
Rule                              Block's fill
================================= =============================================
Width, 1 to 5 µm                  2.42 µm squares first, then 1 µm squares in
                                  what is left (3.5 and 1 µm on Metal1)
Fill to fill, at least 0.42 µm    0.42 µm on Metal2 to Metal5, 1.5 µm on Metal1
Fill to metal, 0.42 µm            0.42 µm from drawing and pin shapes
Fill to TRANS, 1.0 µm             1.0 µm
Markers                           clear of each layer's no-fill (datatype 23)
                                  and slit (24) shapes and of the metal-fill
                                  exclusion layer (160/0)
Block outline                     at least 0.42 µm inside it
================================= =============================================

Metal1 keeps the kit's batch spacing, because its windows pass with it and
the wider spacing keeps the fill further from the cells' pins. Each square
is placed inside a footprint 0.21 µm larger on every side, so that two
footprints that touch keep 0.42 µm between their squares. The die is cut
into 200 µm tiles that the workers fill in parallel, and no square crosses
a tile's edge. The GDS holds arrays of 11 small fill cells in one top cell
(30 MB).

Before any flow setting changed, one 800 µm tile in the middle of the 125
MHz top was drawn, carried into a copy of the top's database and extracted:
18.7 s and 0.22 GB to draw, 0.8 s to carry 154,778 boxes into the
database, 2.6 s and 0.39 GB to extract at the slow corner (run r36). The
whole top is therefore drawn in one run (about 3 minutes with 4 workers,
0.4 GB) and carried into one database per level.

Cause
~~~~~

In each window that the kit's density deck flagged in release 1.3
(``scripts/window_cause.py``, run r36), half or more of the window is free
for fill, that is at least 0.42 µm from the layer's metal, but the free
area lies in strips between wires. The kit's squares at 1.5 and 2.0 µm
spacing cover 6 to 11% of it, and the block's squares at 0.42 µm 29 to 46%.
Medians over the flagged windows of the 125 MHz part, in % of the window
(the grade's are within 2 points):

====== ======= ========= ============= ========== ============ ============= ===============
Layer  Windows Own metal Free for fill Kit's fill Block's fill Own and kit's Own and block's
====== ======= ========= ============= ========== ============ ============= ===============
Metal2 27      15.9%     54.6%         5.0%       17.0%        21.9%         34.8%
Metal3 24      17.5%     53.6%         3.2%       16.5%        21.5%         35.1%
Metal4 18      17.5%     56.7%         4.1%       23.4%        21.8%         39.7%
Metal5 28      11.4%     73.1%         7.1%       33.4%        21.9%         48.9%
====== ======= ========= ============= ========== ============ ============= ===============

Windows
~~~~~~~

The chip's density deck steps its windows by 400 µm from the chip's
corner, so each window over the block moves with the block's place in the
chip. ``make check-windows`` (``scripts/check_windows.py``) therefore
measures every 800 µm window over the block, stepped by 100 µm from its
corner and flush with its right and top edges, 468 windows a layer, with
the block's own metal and fill (the deck counts drawing and fill, less
slits). It fails on any window under 25% or over 75%. ``make
windows-fault`` empties the fill from the window at (1300, 800) µm and
requires the check to fail (140 windows under 25% on release 1.3's
layout). The first attempt, squares on every layer, passes every window in
both parts (run r37), so bars along the routing direction and more metal of
the block's own were not needed. Lowest window in %:

====== =========== =============
Layer  125 MHz     133 MHz grade
====== =========== =============
Metal1 27.93       28.87
Metal2 28.05       27.47
Metal3 26.22       25.75
Metal4 35.65       34.61
Metal5 31.78       33.92
====== =========== =============

These are run r37's figures. In run r39, the record of 1.4's sources, where
the scan fix had changed the 125 MHz top's layout, its Metal2 to Metal5 read 28.21,
26.52, 35.78 and 31.75; the grade's are unchanged.

The thinnest windows lie over the spine and the partitions' logic beside
it, where the block's own metal is lowest. Metal3 has the least margin,
about 1 point. Windows that reach past the block's outline also hold the
chip's metal and are the chip's to check.

Bank keep-outs
~~~~~~~~~~~~~~

Each level marks its own banks in its top cell with the kit's no-fill
layers on Metal1 to Metal4 (``Metal1.nofill`` to ``Metal4.nofill``,
datatype 23), over each bank's outline, when the GDS is merged
(``flow/common/merge_gds.py``): four in each partition and two at the top.
The block's fill keeps out of them, and fill above the banks, on Metal5 to
TopMetal2, stays allowed, since the banks' own metal ends at Metal4. No
other net class has a keep-out or a keep-away marker, because the windows'
margin leaves no fill to spare and the margins below cover the timing.
``make check-bank-fill`` finds the 18 banks in the filled copy and fails on
any fill shape inside a bank outline on Metal1 to Metal4. ``make
bank-fill-fault`` draws the block's fill with the markers ignored and
requires the same check to fail on it.

Representative fill
~~~~~~~~~~~~~~~~~~~

``make fill`` (``scripts/representative_fill.py``) builds the chip's view of
the fill on a scratch copy of the top's final GDS: the block's fill cells
placed in the top, a ring on the seal layer (``EdgeSeal``, 20 µm wide)
around the die, the die's outline on ``prBoundary`` for the density deck,
and the kit's filler script, run from the installed kit, on every layer.
Over the block the filler then adds Activ, GatPoly, TopMetal1 and TopMetal2
fill, and on Metal1 to Metal5 only 1,674, 68, 4, 13 and 0 µm² (125 MHz,
run r37), so it keeps its spacing from the block's fill. The Activ and
GatPoly step works on the die flat and needs more memory than the machine
has, so it runs in 3 x 2 tiles, each a clipped copy with its own ring, and
a fill cell that a tile's edge would cut is drawn by neither tile. The
block's fill cells are placed in the copy's top cell itself: as one cell
over the whole die they made the density deck, which works on the
hierarchy, over ten times slower on a layer. ``make check-fill-rules``
runs the kit's fill tables (``metalnfiller``, ``activfiller``,
``gatpolyfiller``, ``topmetal1filler``, ``topmetal2filler``) on the filled
copy and the kit's whole deck, whose extra rules hold the fill's width,
spacing and distance to TRANS, on a copy that keeps only the fill layers
and TRANS, and fails on any marker.

Extraction of fill
~~~~~~~~~~~~~~~~~~

``scripts/fill_probe.tcl`` extracted one partition net, bank 0's read data
bit 0, with the fill over it as floating fill shapes and as special wires of
VSS (run r32): floating, every coupling entry of the net stayed as in the
bare extraction and its ground term moved by 0.6 aF; tied to ground, its
ground capacitance rose from 0.483 to 0.768 fF and its coupling fell. The
extractor does not model floating fill as conductors, so setup is timed
with the fill tied to ground, the pessimistic case for setup. Grounded fill
slows the data paths as well as the clocks, which credits hold, so hold is
also timed with the fill on the clock nets only (``scripts/spef_mix.py``
takes each clock net's wires from the filled extraction and every other
net's from the bare one), and the worse of the two counts.

Timing with fill
~~~~~~~~~~~~~~~~

``make fill-timing`` (``scripts/fill_timing.sh``) takes the fill boxes of
the filled copy on Metal1 to TopMetal2 (``scripts/fill_shapes.py``), puts
them into scratch copies of the final databases as special wires of VSS
(``scripts/fill_database.tcl``), each partition copy with the fill that lies
over it, extracts each at the three corners, writes the partition's views
from the copy ``u_quad_sw``, and times each level by itself (the top with
those views, every partition copy) and the whole chip flat, in all four
modes at the slow and fast corners, with the same sessions on the unfilled
databases and on the clock-only wires beside them. The top's clock-only
level timing reads the bare partition views, so the flat timing, with each
copy's own wires, governs across the boundary. ``scripts/fill_table.py``
gives the worst slack by path class (clock gates, bank reads, spine
crossings, ports, scan, the rest, which now includes every path outside
the named classes), the capacitance that the fill adds by net class
(``scripts/fill_cap_delta.py``), and the largest setup and hold losses, and
fails on any negative slack with the fill.

The block's fill adds about 9% capacitance in a partition (16% on its clock
nets) and 4% at the top, against 1.5% and 1% with the kit's filler in
release 1.3. On release 1.3's layouts it took up to 0.404 ns of setup
(the 125 MHz top's port and spine paths) and left the grade partition
0.150 ns short, on the sampler's address path from ``u_sampler.v0[2]`` to
``u_sampler.bank_addr[17]`` (run r36). Worst slack over the modes in ns
with the margins below (run r37), the partition rows the worst of its four
copies. 125 MHz:

============ =============== ========== ========== ========= ========= =========== ===============
Level        Class           Setup bare Setup fill Hold bare Hold fill Hold clocks Added C, slow
============ =============== ========== ========== ========= ========= =========== ===============
rosario_quad clock           +4.586     +4.399     +0.363    +0.378    +0.377      1.907 pF 16.41%
rosario_quad bank reads      +0.556     +0.528     +2.161    +2.161    +2.160      0.065 pF 14.65%
rosario_quad spine crossings +1.354     +1.261     +0.072    +0.072    +0.071      0.036 pF 3.42%
rosario_quad ports           n/a        n/a        n/a       n/a       n/a         0.000 pF 0.00%
rosario_quad scan            +15.191    +15.122    +0.072    +0.072    +0.071      0.178 pF 12.66%
rosario_quad the rest        +0.774     +0.689     +0.081    +0.081    +0.080      22.037 pF 8.71%
rosario_quad all endpoints   +0.556     +0.528     +0.072    +0.072    +0.071      24.224 pF 9.06%
rosario_bie  clock           +0.913     +0.805     +0.468    +0.474    +0.473      1.806 pF 7.96%
rosario_bie  bank reads      +0.646     +0.630     +2.093    +2.089    +2.089      0.009 pF 4.13%
rosario_bie  spine crossings +0.820     +0.451     +0.180    +0.187    +0.170      5.720 pF 3.84%
rosario_bie  ports           +0.820     +0.451     +0.115    +0.129    +0.116      3.276 pF 9.75%
rosario_bie  scan            +4.254     +4.244     +0.075    +0.075    +0.075      0.145 pF 9.34%
rosario_bie  the rest        +0.891     +0.754     +0.075    +0.075    +0.075      10.580 pF 3.60%
rosario_bie  all endpoints   +0.646     +0.451     +0.075    +0.075    +0.075      21.535 pF 4.30%
flat         clock           +1.022     +0.880     +0.363    +0.378    +0.377      both levels
flat         bank reads      +0.556     +0.528     +2.093    +2.089    +2.089      both levels
flat         spine crossings +0.827     +0.520     +0.177    +0.184    +0.181      both levels
flat         ports           +0.923     +0.520     +0.090    +0.115    +0.101      both levels
flat         scan            +4.254     +4.244     +0.075    +0.075    +0.075      both levels
flat         the rest        +0.773     +0.688     +0.075    +0.075    +0.075      both levels
flat         all endpoints   +0.556     +0.520     +0.075    +0.075    +0.075      both levels
============ =============== ========== ========== ========= ========= =========== ===============

133 MHz grade:

============ =============== ========== ========== ========= ========= =========== ===============
Level        Class           Setup bare Setup fill Hold bare Hold fill Hold clocks Added C, slow
============ =============== ========== ========== ========= ========= =========== ===============
rosario_quad clock           +3.855     +3.661     +0.384    +0.387    +0.387      1.774 pF 15.63%
rosario_quad bank reads      +0.399     +0.403     +2.065    +2.064    +2.063      0.068 pF 10.63%
rosario_quad spine crossings +0.666     +0.476     +0.112    +0.105    +0.105      0.252 pF 9.32%
rosario_quad ports           n/a        n/a        n/a       n/a       n/a         0.000 pF 0.00%
rosario_quad scan            +15.097    +15.148    +0.091    +0.095    +0.095      0.231 pF 17.83%
rosario_quad the rest        +0.430     +0.350     +0.091    +0.095    +0.095      22.398 pF 8.33%
rosario_quad all endpoints   +0.399     +0.350     +0.091    +0.095    +0.095      24.723 pF 8.67%
rosario_bie  clock           +0.560     +0.441     +0.496    +0.506    +0.503      1.848 pF 7.01%
rosario_bie  bank reads      +0.456     +0.455     +2.000    +1.992    +1.992      0.027 pF 7.79%
rosario_bie  spine crossings +0.930     +0.864     +0.198    +0.207    +0.187      5.820 pF 3.75%
rosario_bie  ports           +0.498     +0.424     +0.037    +0.044    +0.034      2.835 pF 8.74%
rosario_bie  scan            +4.260     +4.252     +0.037    +0.044    +0.034      0.237 pF 11.94%
rosario_bie  the rest        +0.460     +0.393     +0.065    +0.064    +0.064      10.272 pF 3.40%
rosario_bie  all endpoints   +0.456     +0.393     +0.037    +0.044    +0.034      21.040 pF 4.06%
flat         clock           +0.765     +0.614     +0.384    +0.387    +0.387      both levels
flat         bank reads      +0.399     +0.403     +2.000    +1.992    +1.992      both levels
flat         spine crossings +0.929     +0.865     +0.196    +0.207    +0.204      both levels
flat         ports           +0.702     +0.596     +0.037    +0.044    +0.034      both levels
flat         scan            +4.260     +4.252     +0.037    +0.044    +0.034      both levels
flat         the rest        +0.430     +0.350     +0.065    +0.064    +0.064      both levels
flat         all endpoints   +0.399     +0.350     +0.037    +0.044    +0.034      both levels
============ =============== ========== ========== ========= ========= =========== ===============

Margins for the fill
~~~~~~~~~~~~~~~~~~~~

The ECO stage leaves as margin, before the fill, the slack that the fill
takes (``flow/common/settings.tcl``). Its setup target is the level's
largest loss of setup slack rounded up to 10 ps, and it runs the timing
repair whenever the routed slack is under it. Its hold target, just under 0
elsewhere, is raised by the largest loss of hold slack at an endpoint whose
hold slack without the fill is under 0.2 ns, the band that the repair pads,
with hold timed both ways:

============= =============== ============== ================= ================
Level         Setup, 125 MHz  Hold, 125 MHz  Setup, grade      Hold, grade
============= =============== ============== ================= ================
rosario_quad  0.19 ns         0.023 ns       0.50 ns           0.027 ns
rosario_bie   0.39 ns         0.015 ns       0.29 ns           0.017 ns
============= =============== ============== ================= ================

The setup targets were measured on release 1.3's layouts (run r36), except
the grade's, which were measured again after a first round: the grade
partition's repair to a target of 0.38 ns reached +0.379 ns, but on the
repaired sampler address path (``quad_pin[0]`` to
``u_sampler.bank_addr[4]``) an ``sg13g2_a22oi_1`` and an ``sg13g2_buf_1``
drive 0.12 pF each, at slews of 1.6 and 0.74 ns, and the fill took 0.498 ns
there (run r37). The loss grows with the path: over all endpoints under
0.5 ns of hold it reached 0.089 ns, and a target raised by the larger
figures took the 125 MHz top's hold cells to 2.44% of its cell area in
release 1.2, over the 2% limit. With these targets the hold cells are
0.73% (partition) and 0.83% (top) of the cell area at 125 MHz and 0.91% and 1.76% in the grade (``make check-routed``). After the hold repair
the ECO runs the load repair again, because hold cells had left a
partition driver at 98% of its load limit through three rounds.

Density
~~~~~~~

``make density`` runs the kit's density deck on the filled copy of the
top, which holds the partitions, and ``scripts/density_report.py`` gives
each global rule's figure and shortfall and fails on a window rule unless
it is pending. The sign-off configurations keep density off, since no
level can pass the global rules alone, and the partition is not held to
density, because TopMetal2 is the top's layer. With the block's fill every
window rule of the deck passes on both parts' copies (run r37), and of the
global minimums only Metal1's is missed, at 31.81% and 32.06% against 35%,
a shortfall of 0.25 and 0.23 mm² for the chip. Metal2 to Metal5 reach 38.5
to 53.8%. The integration notes give the figures by layer (Fill and
density).
