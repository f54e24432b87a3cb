r10: partition clock tree and routing
=====================================

The partition was taken from placement through the clock tree, routing and
the final database (``make views-quad``), from the sources of commit 6da4a6a
with the uncommitted clock tree and routing stages.

First route
-----------

The first global route, with the bank pin channel at 60.48 µm, left the
channels crowded:

.. code-block:: text

   [WARNING GRT-9016] 2072 gcell edges exceed the adjusted capacity by 5316 tracks,
   and 116 have more wires than free tracks; the tightest area is near (734.4, 576.0) um.

Detailed routing then stalled at 919 violations after three passes, 765 of
them on Metal5, and was stopped. The violations lay over the lower bank of
the southern pair, just inside its pin edge. The congestion report placed
almost every crowded gcell in the two pin channels, most at their east
ends, where the channel's nets leave for the logic.

Cause
-----

A pin channel carries every net of both banks out to the logic, and only
Metal3 and Metal5 run along it. About 250 nets leave the southern channel
eastward, and with its capture registers and BIST compare the channel was
58% full of cells. The global router spilled the rest onto Metal5 over the
banks. The banks block Metal1 to Metal4, so those wires could only be
reached by wrong-way jogs on Metal5, and the detailed router could not
clear them. With Metal5 closed over the banks, the router asked for up to
151% of the tracks near (720.0, 561.6) µm.

Fix
---

The pin channel was widened from 60.48 to 90.72 µm (24 rows), and the
global router was kept off Metal5 over the banks. The bank column grows
from 897.66 to 958.14 µm, and the core and the utilization stay as they
were. With adjustments of 0.3, 0.15, 0.1 and 0.1 on Metal2 to Metal5 the
overflow fell to 5 tracks, all east of the banks, and with the adjustments
now set (0.2, 0.1, 0.1, 0.1) it is zero.

Results
-------

======================== ============== ==============
Figure                   60.48 µm       90.72 µm
======================== ============== ==============
Setup WNS after the tree +0.384 ns      +0.574 ns
Global route overflow    5,316 tracks   0
Detailed route           919 (stopped)  0 violations
Setup WNS, extracted     not reached    +0.565 ns
Setup TNS, extracted     not reached    0.000 ns
Hold WNS, extracted      not reached    +0.073 ns
Hold cells               0.50%          0.54% at the tree,
                                        0.29% at global route
Cells                    28,923         29,032
Cell area                462,583 µm²    463,521 µm²
======================== ============== ==============

The clock check on the final database, with extracted wires:

.. code-block:: text

   check: 3473 sinks of clk, 4 banks and 0 partitions among them
   check: slow banks 1.708 to 1.743 ns
   check: insertion_slow_ns                  2.073          ok (at most 5.1)
   check: skew_slow_ns                       0.266          ok (at most 0.8)
   check: insertion_fast_ns                  0.888          ok (at most 5.1)
   check: skew_fast_ns                       0.120          ok (at most 0.8)

The tree has 715 buffers and 14 to 16 levels, and the bank clock pins see
0.097 ns of slew. The stages took 1 s (floorplan), 9 s (placement), 32 s
(clock tree), 20 s (routing), 15 s (final database and GDS) and 13 s (three
views). The router's antenna pass bridged 39 nets, and ``check_antennas``
found no fault after it.

The clock check was seen to fail on a DEF given as a database, on a missing
file and on the placed database, whose unbuffered clock gives 19.9 ns of
insertion delay and 11.1 ns of skew.

Not checked: setup and hold were read in func mode only, with one set of
extraction rules for both corners. The shift, capture and bist modes,
sign-off's extraction, DRC and LVS of the GDS were not run.
