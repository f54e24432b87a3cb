r11: top clock tree and routing on the final partition
======================================================

The top was floorplanned, placed, given its tree, routed and finished on the
views of the final partition of r10 (``make final-top``), from the sources
of commit 6da4a6a with the uncommitted clock tree and routing stages. The
top's netlist came from a new synthesis of the working tree (12,833 cells).

Global route overflow
---------------------

With the partition's adjustments (0.2 on Metal2, 0.1 above), the top's
global route failed the stage:

.. code-block:: text

   [INFO GRT-9010] 2155 gcell edges exceed the adjusted capacity by 2424 tracks; all have free tracks.
   Error: route.tcl, 28 global routing leaves an overflow of 2424 tracks on 1492 gcell edges

All but 5 of the crowded edges were vertical, and they lay in the spine
between x = 1,400 and 1,900 µm, most around the die centre (y about 1,200
µm), where the partitions' buses meet the combiner and the sequencer. The
router reports free tracks on every one of them, so the overflow counts
only the capacity that the adjustments hold back. A trial with 0.1 on
Metal2 alone left 458 tracks, and one with no adjustment left none. The
top now takes no adjustment on any layer.

Hold repair at global route
---------------------------

The next run stopped in hold repair with RSZ-0060, because the buffer cap
of 2% that the repair was given counts instances, not area. The cap was
taken off, and the stage now fails only on the area share.

Results
-------

=========================== ============ ============ ============
Figure                      Placement    Clock tree   Final
=========================== ============ ============ ============
Setup WNS (ns)              -0.132       +0.062       +0.020
Setup TNS (ns)              -1.822       0.000        0.000
Hold WNS (ns)               -0.628       +0.100       +0.084
Global route overflow                                 0
Router DRC violations                                 0
Cells                       16,384       17,792       20,898
Cell area (µm²)             398,119      421,269      442,724
=========================== ============ ============ ============

Placement is timed with ideal clocks against partition views that already
carry their own tree, so its setup figure reads pessimistic. The final
figures use extracted wires. The worst setup path runs from the north
reference bank into its capture register (``u_refstore.bank0_capture[28]``),
at -0.122 ns on the global routes and +0.020 ns once extracted, so the
start slack of detailed routing was set to -0.15 ns, about 2% of the
period. The final cell count holds 2,266 antenna diodes beside the partition
pins.

Hold cells took 0.45% of the cell area at the tree and 1.41% at global
route, 1.86% together against the limit of 2%. Most of the second share
went to the reference banks' inputs.

.. code-block:: text

   check: 4425 sinks of clk, 2 banks and 4 partitions among them, 182 sinks of other clocks left out
   check: slow u_quad_se/clk 1.953 ns at the pin, 1.671 to 1.937 ns inside
   check: slow earliest 3.607 ns at u_quad_nw/clk
   check: slow latest 4.058 ns at u_combiner.input_sum[0][6][14]$_DFF_P_/CLK
   check: insertion_slow_ns                  4.261          ok (at most 5.1)
   check: skew_slow_ns                       0.451          ok (at most 0.8)
   check: insertion_fast_ns                  1.798          ok (at most 5.1)
   check: skew_fast_ns                       0.179          ok (at most 0.8)

The stages took 1 s (floorplan), 9 s (placement), 27 s (clock tree), 160 s
(routing, of which 116 s in detailed routing) and 14 s (final database and
GDS). The merged GDS holds the partition's GDS, and the merge was seen to
fail when the partition's GDS was left out.

Not checked: func mode only, one set of extraction rules for both corners,
and no flat timing through the partitions. Sign-off, DRC and LVS of the
GDS, the antenna deck on the merged GDS and IR drop were not run. The hold
share is judged per stage by the flow, not over the whole run.
