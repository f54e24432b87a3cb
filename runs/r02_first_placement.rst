r02: first placement of both levels
===================================

The partition and the top were floorplanned and placed at full size from
commit bae6947, with scan flops swapped after the floorplan and 8 chains
stitched by placement (``make place-top``). The top was placed against the
placed partition's abstract and timing views.

Failing paths
-------------

Every failing path of the partition ran from a segment's lockup latch to
``scan_out`` in func mode, the worst at -1.404 ns (TNS -9.077 ns over the
eight outputs). The report itself was overwritten by r03.

The lockup latch opens at the falling edge, so with the 4 ns output budget
that every partition output had, nothing was left for the latch. The path
only carries data in shift mode. Outside shift the next segment's scan
input is deselected by ``scan_en``. At the top the worst path ran from
``pix_valid`` across the horizontal channel to its first register.

Fix
---

The partition's scan outputs keep the half-period budget in shift and a
token budget of 0.5 ns in the other modes, with the reason in the
constraints and the sign-off configuration. The early check first refused
this entry when it stood after the catch-all port entry, so it stands first.

The outline of the spine had been sized from an earlier synthesis of the
top, and the floorplan check measured 57.8% against 62%. The spine was
narrowed from 485.76 to 465.60 µm, sized from the placed cell area (see the
floorplan guide). Run r03 has the figures after both changes.
