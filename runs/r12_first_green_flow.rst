r12: first full pass of the CI flow
===================================

The CI steps were run on commit fb776c6 from a fresh clone: the design,
bench and mutant checks of both levels, synthesis, placement, clock tree,
routing and the final database of both levels, the early sign-off checks,
the floorplan, clock and flow checks, and the equivalence proof of both
final netlists.

Two runs failed first. The partition's global route overflowed by 4 tracks
on 4 gcell edges just east of the first bank pair, where the read buses
leave the pin channels, after the shared bank capture registers moved the
placement::

    Error: route.tcl, 23 global routing leaves an overflow of 4 tracks on 4 gcell edges

A strip of 60 um at 50% cell density beside the bank column removed it. The
floorplan check then measured utilization at placement of 59.3% in the
partition and 58.8% at the top, because sharing the capture registers took
380 and 252 registers out of the levels after their outlines were set.
Both misses stand in the pending list until the outline is derived again at
RTL freeze.

=============================== ============== =====================
Figure                          Partition      Top
=============================== ============== =====================
Setup WNS, final (ns)           +0.538         +0.650
Hold WNS, final (ns)            +0.015         +0.073
Overflow, router violations     0, 0           0, 0
Cells                           28,648         20,340
Cell area (µm²)                 438,352        420,478
Hold cells, share of cell area  0.50%          1.38%
Insertion delay, slow (ns)      1.965          3.769
Skew, slow (ns)                 0.218          0.370
Utilization at placement        59.3%          58.8%
Equivalence with the RTL        proved         proved
Mutants caught                  both bars met  24 of 30 (26 needed)
=============================== ============== =====================

The bench passed all 12 runs at both levels, with 35,902 cycles from the
last pixel to the end word. Timing here is the flow's own, in func mode,
from its extraction; no sign-off run of timing, power, IR drop, DRC or LVS
has been made.
