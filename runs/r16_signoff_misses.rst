r16: the layout's sign-off misses
=================================

The first whole sign-off runs (r20) failed on five items that belong to
the flow. Both levels were built again from the sources of commit 5163fc1,
first with the old flow and then with the changes below, and each level
was timed by sign-off's slack, electrical and structure checks.

Hold into the partition's banks
-------------------------------

Sign-off failed hold at the fast corner in the func, capture and bist
modes::

   hold/func/fast_1p32V_m40C | -0.007295 ns (at least 0), u_write_port.bank_din[26]$_DFF_P_/Q to u_bank0.u_macro/A_DIN[26]

The flow estimated and extracted its wires with cut resistances of 2 Ω,
where the technology LEF gives 20 Ω, and repaired on nominal capacitance,
while sign-off extracts the fast corner at 0.88 and the slow corner at
1.12 times nominal (r13). Every stage now takes the LEF's cut resistances
and scales the capacitance at each corner, in its estimates and in its
extraction. A new ECO stage times the routed database on extracted wires
and repairs what is left before the final stage. On the r16 layout the
ECO stage found nothing to repair in hold. It rerouted 7 nets in the
partition and 6 at the top after resizing drivers over their load limit.
In an earlier pass it added hold cells on 124 nets of the partition, and
the detailed router left no violation. On the pass that kept the lockup
latches at the last flop (below), the flow's final setup slack at the top
was -0.074 ns and sign-off's -0.070 ns.

Hold on scan_en in shift mode
-----------------------------

::

   hold/shift/fast_1p32V_m40C | -0.029334 ns (at least 0), scan_en to quad_pin[1]$_DFF_PN0_/SCE
   port_buffers | 1 ports meet logic with no buffer or pad between: scan_en

The flow repaired in func mode, where scan_en is held at 0, so neither the
repair nor ``buffer_ports`` saw it. The stages that place and repair now
read the constraints' ``flow`` mode. ``buffer_ports`` still skipped
scan_en, because timing-driven placement had already split its net among
three buffers, so the placement stage puts one ``sg13g2_buf_4`` behind the
port, and the placement and final stages check that the port drives
exactly one buffer. At the top, the flow mode also bounded scan_en to the
``apb_clk`` flops at one core period, and setup missed by 1.2 ns on a path
that never operates. The flow lifts that bound from scan_en (see Open
items below).

Hold cells at the top
---------------------

Hold was repaired to a margin of 0.1 ns everywhere, and the router's
repair also padded paths that met hold narrowly. The margin is now just
under zero, which stops the padding, and the banks' pins keep 0.10 ns as
hold uncertainty on their clock pins during the repair. On the routed
partition, the placement estimate read the hold slack at the bank pins up
to 0.13 ns better than extraction (95th percentile) and the global routes
up to 0.07 ns. With a margin of 0 instead of -0.001, the ECO padded 759
endpoints at the top and failed on 2.12% of hold cells.

Dead buffers at the top
-----------------------

::

   undriven | 16 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer1814.A, ...

Timing-driven placement buffered the scan nets that the RTL runs between
the partitions. The top's stitching then moved the partitions' scan pins
onto new nets and left the buffers between them. The stitcher now removes
every cell that fed only the old connection and every repeater that it
fed, and each stage fails on an undriven cell input. That check failed on
the old flow's top placement with 16 inputs (``rebuffer1937/A`` and 15
more) and passes at every stage of both levels now.

Scan wire at the top
--------------------

The top walked each band in 2 stripes, and its bands ran from the north,
so the chain with the ``apb_clk`` flops at the south pins also took the
northmost band. The partition's scan pins stood at the south end of its
pin row. The scan pins now come first at the north end, so the hops from
SW to NW and from NE to SE cross only the horizontal channel. Each band is
walked in the serpentine with the shortest Manhattan length from entry to
exit, chosen from the placement (14 to 26 stripes at the top). The spine's
bands run from the south. A trial of wedges around the partition's pins
gave 73.9 mm of chain against 65.0 mm for bands, so the bands stay.

With the pins at the north end, the lockup latch at the end of a distant
band drove about 1 mm of wire in the half cycle that it leaves to the next
partition, and sign-off missed setup from NW to NE::

   setup/func/slow_1p08V_125C | -0.069803 ns (at least 0), u_quad_nw/scan_out[1] to u_quad_ne/scan_in[1]

The latch now stands beside its pin on ``clk`` ahead of the clock gates.

Results
-------

Before is the old flow and after is the new flow, both on commit 5163fc1.
Flow figures are at the final stage in func mode. Hold cells, scan wire
and utilization come from ``make check-routed`` and the clock figures from
``make check-clocks``. The clock check, and therefore both clock columns,
uses the new wire model.

====================================== ============ ============ ============ ============
Figure                                 Partition    Partition    Top          Top
                                       before       after        before       after
====================================== ============ ============ ============ ============
Setup WNS, final (ns)                  +0.539       +0.514       +0.368       +0.521
Hold WNS, final (ns)                   +0.058       +0.044       +0.071       +0.027
Overflow, router violations            0, 0         0, 0         0, 0         0, 0
Cells, routed                          28,666       28,787       20,755       20,563
Cell area, routed (µm²)                438,575      444,548      426,790      426,878
Hold cells, share of cell area         1.41%        0.97%        1.90%        0.78%
Scan wire, share of routed wire        4.37%        4.60%        8.88%        4.32%
Undriven cell inputs                   0            0            16           0
Buffers behind the scan_en port        0            1            0            1
Insertion delay, slow (ns)             2.399        3.028        4.872        5.217
Skew, slow (ns)                        0.179        0.283        0.377        0.456
====================================== ============ ============ ============ ============

Sign-off before is the whole runs on the r14 layouts, and after is
``--only slack,electrical,structure`` on the r16 layouts:

====================================== ============ ============ ============ ============
Item                                   Partition    Partition    Top          Top
                                       before       after        before       after
====================================== ============ ============ ============ ============
Setup WNS (ns)                         +0.504       +0.518       +0.559       +0.606
Hold WNS (ns)                          -0.029       +0.035       +0.069       +0.028
Electrical                             fail         pass         fail         fail
Structure                              pass         pass         fail         pass
====================================== ============ ============ ============ ============

Sign-off's one remaining miss at these two levels is a slew at the top::

   slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer1835/A 2.722 ns (at most 2.507)

The net runs 1.9 mm along the spine from an ``sg13g2_buf_2``. The flow's own
reports show it after the ECO (2.75 ns), but the ECO stage can only resize
on extracted wires, and the repair on the global routes left the net
unbuffered. It is the next work, together with the clock tree below.

Open items
----------

The top's insertion delay at the slow corner is 5.217 ns at the clock tree
stage, over the 5.1 ns limit, and was 4.989 ns with the latches at the
last flop. The partition's tree is three levels deeper (20 against 17)
since it is built on the new wire model, and its insertion delay rose from
2.40 to 2.87 ns. The latches beside the pins add about 0.15 ns. The pass
with the latches at the last flop met the clock limits but missed setup at
sign-off, so the latches stay at the pins and the tree is the next work.

The exemption of scan_en from the bound between clocks is set by the flow
in the flow mode. It belongs in the constraints.

The partition's scan wire is 4.60%. Its pins at the north end cost it
about 0.3 points, because every chain runs to its band and back.

Not checked: the other sign-off checks, flat timing, DRC and LVS of the
new GDS, the equivalence proof of the new netlists and the scan shift
simulation. The new wire model was not compared with sign-off's
extraction net by net.
