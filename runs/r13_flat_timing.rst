r13: flat timing and clocks across the hierarchy
================================================

The final databases of r12 were extracted at the slow, typical and fast
corners with ``flow/common/parasitics.tcl``, and the whole chip was then
timed flat with ``scripts/flat_timing.tcl``: the top's netlist with the
partition's netlist linked under it as a module, each of the four copies
annotated with the partition's SPEF by instance path, in one router session
for each mode and corner. For comparison, the same script was run with
``PARTITIONS=views``, which times the top on the partition's Liberty views
with the same parasitics and constraints.

Parasitics
----------

The kit has one OpenRCX rules file for the flow, and it is nominal. The PDK
also holds a minimum, a nominal and a maximum rule set of another family
(``*.magic.rules``), but its nominal set gave 2.7 times the wire capacitance of the flow's rules on
the partition (612 pF against 227 pF over all nets), so only their spread
is taken. On average the maximum set has 1.12 times and the minimum set 0.88
times the nominal capacitance, and the extracted capacitance is scaled by
those factors at the slow and fast corners through the SPEF's capacitance
unit, as sign-off does. Resistance stays nominal.

The final databases hold cut resistances of 2 ohm (0.4 and 0.22 ohm on the
top vias), which the kit's wire values for estimation leave behind. The
technology LEF gives 20 ohm for Via1 to Via4, 4.0 for TopVia1 and 2.2 for
TopVia2, and the script restores those before it extracts. The flow's own
final reports still use the lower values.

Results
-------

Slack is in ns, and each pair of columns gives the flat run and the run on
the partition views. The boundary columns hold the worst path through any
of the 2,256 partition pins.

======= ====== =============== =============== ================== =============== ===============
Mode    Corner Setup WNS       Hold WNS        Hold endpoints     Boundary setup  Boundary hold
                                               violated
======= ====== =============== =============== ================== =============== ===============
func    slow   0.398 / 0.554   0.149 / 0.253   0 / 0              0.574 / 0.666   0.537 / 0.480
func    fast   2.512 / 2.489   -0.006 / 0.073  8 / 0              2.512 / 2.489   0.213 / 0.214
shift   slow   4.240 / 4.240   -2.454 / -2.454 46 / 46            11.548 / 15.044 0.537 / 0.480
shift   fast   4.520 / 4.520   -1.087 / -1.087 54 / 46            17.748 / 17.748 0.213 / 0.214
capture slow   0.398 / 0.554   0.149 / 0.253   0 / 0              0.574 / 0.666   0.537 / 0.480
capture fast   2.512 / 2.489   -0.006 / 0.073  8 / 0              2.512 / 2.489   0.213 / 0.214
bist    slow   0.397 / 0.554   0.149 / 0.253   0 / 0              0.574 / 0.666   0.537 / 0.480
bist    fast   2.512 / 2.489   -0.006 / 0.073  8 / 0              2.512 / 2.489   0.213 / 0.214
======= ====== =============== =============== ================== =============== ===============

No setup path fails. The flat run fails hold in every mode at the fast
corner and in shift mode at both corners, as the next two sections explain.

Hold into the partition's banks at the fast corner
--------------------------------------------------

Two endpoints in each partition miss hold by 5 and 6 ps:

.. code-block:: text

   flat: worst hold -0.006 clk          from u_quad_se/u_write_port.bank_din[26]$_DFF_P_/Q to u_quad_se/u_bank0.u_macro/A_DIN[26]
   figure flat.func.fast.hold_wns_ns                   -0.006    at least 0     MISS
   figure flat.func.fast.hold_violations               8         at most 0      MISS

The partition alone gives the same figure on the same SPEF, so the miss
belongs to the partition and not to the hierarchy. The partition's flow
repairs hold on nominal wires with the low cut resistance, and the minimum
capacitance speeds the data path more than the clock path:

=============================================== ================== =========
Parasitics of the partition alone, fast corner  Hold WNS (ns)      Failing
=============================================== ================== =========
Flow's extraction (nominal, 2 ohm cuts)         +0.015             0
SPEF at nominal capacitance, LEF cuts           +0.024             0
SPEF at 0.88 times the capacitance, LEF cuts    -0.006             2
=============================================== ================== =========

Sign-off extracts the fast corner the same way, so the partition will fail
there too. The fix belongs to the partition's flow: repair hold at the fast
corner on minimum-capacitance wires, or widen the hold margin at the bank
data pins by a few tens of picoseconds.

Hold from apb_clk to clk in shift mode
--------------------------------------

All 46 endpoints that fail in shift mode on the views also fail flat, and
the flat run adds only the eight bank endpoints above at the fast corner.
They are the functional crossing from the APB handshake into the core:

========================================================== ========= =========
Path                                                       Endpoints Worst (ns)
========================================================== ========= =========
``hold_wdata`` to ``u_registers.access_wdata``             32        -2.454
``hold_address`` to ``u_registers.access_address``         12        -2.421
``hold_write`` to ``u_registers.access_write``             1         -1.991
``request`` to ``u_registers.u_request_sync.stage1``       1         -2.433
========================================================== ========= =========

In shift mode the constraints time ``apb_clk`` with ``clk`` so that the
lockup latch between the two clock branches keeps its checks, and that also
times these functional paths, whose launch clock arrives at 0.72 ns against
3.89 ns at the capture register. While ``scan_en`` is high these registers
take their scan input, so the paths do not operate. The constraints need a
hold exception in shift mode on the data pins of these receivers, which
leaves the lockup latch timed.

Where the flat run differs from the views
-----------------------------------------

Paths inside a partition appear only in the flat run. The worst setup path
at the slow corner runs from ``u_quad_nw/u_median.median_slot`` into
``u_quad_nw/u_notch.g_place[1].u_place.product_sin[24]`` at 0.398 ns. The
partition alone gives 0.398 ns on the same SPEF, against 0.538 ns in its
flow's final report on nominal wires.

The port budgets count from the mean clock arrival at the registers. In the
flat run that mean is taken over every register of the chip, and on the
views over the top's registers only, so every port delay starts 0.104 ns
earlier in the flat run at the slow corner. The same pixel input path shows
it:

.. code-block:: text

   flat, pix_data[59] to u_pixel_writer.odd_pending[59]$_DFF_P_/D
                               0.000    3.411 v input external delay
                                        0.149   slack (MET)
   views, the same path
                               0.000    3.515 v input external delay
                                        0.253   slack (MET)

The views were written from nominal wires, so at the slow corner they read
about 0.09 ns optimistic for setup on the scan crossing from NE to SE
(0.666 against 0.574 ns) and 0.057 ns pessimistic for hold at the
combiner's inputs (0.480 against 0.537 ns). At the fast corner the boundary
figures agree within 23 ps. In the scan modes the case analysis on
``rst_n`` reaches the partition's reset tree only in the flat run, and the
timer warns that the views cannot follow tied pins.

Clocks
------

Every register, latch and bank clock pin of the chip is a sink, 16,723 in
all, and each figure holds in every mode, because no mode stops a clock. A
sink's latency is the mean of its early and late arrival, skew is the
spread of those means within one clock, and insertion delay is the latest
late arrival.

========= ====== ======= ================ =========== ============
Clock     Corner Sinks   Insertion (ns)   Skew (ns)   Limits (ns)
========= ====== ======= ================ =========== ============
clk       slow   16,541  3.997            0.482       5.1, 0.8
clk       fast   16,541  1.697            0.197       5.1, 0.8
apb_clk   slow   93      0.817            0.041       5.1, 0.8
apb_clk   fast   93      0.343            0.018       5.1, 0.8
tap_tck   slow   89      1.974            0.025       5.1, 0.8
tap_tck   fast   89      0.861            0.014       5.1, 0.8
========= ====== ======= ================ =========== ============

At the slow corner the earliest ``clk`` sink is the south reference bank
(3.325 ns) and the latest a capture register of the north one (3.807 ns
mean, 3.997 ns late). The partitions' registers lie between, at 3.391 to
3.647 ns. The clock check on the top's final database with the partition
views, which also reads both corners in one session, gives 3.841 and 0.443
ns at the slow corner and 1.638 and 0.188 ns at the fast one, on nominal
wires with the low cut resistance. The flat insertion delay is 0.156 ns
longer at the slow corner and 0.059 ns at the fast one.

Run time and memory
-------------------

Each flat session took 8.5 to 10 s and 0.71 to 0.75 GB with 4 threads, and
each session on the views 1.5 to 1.8 s and at most 0.25 GB. Extraction took 2.7 to
3.6 s and 0.22 GB for each level and corner, and each SPEF is 46 MB
(partition) or 56 MB (top).

Checks of the scripts
---------------------

The flat script failed, as it should, with both clock limits tightened
through ``FLAT_INSERTION_LIMIT=3.9`` and ``FLAT_SKEW_LIMIT=0.3``, with the
partition's SPEF missing, and with an unknown mode. A loosened limit
(``FLAT_SKEW_LIMIT=2.0``) left the limit at 0.8. In a scratch copy whose
pending list held ``flat.func.fast.hold_*``, the fast func run ended open
with exit 0. The extraction script failed on a missing database and on an
unknown corner.

Not checked
-----------

The typical corner was extracted but not timed. Slew, capacitance and
fanout limits are not judged in the flat run, and coupling counts as
capacitance to ground. Resistance is not scaled at the corners. An SDC
name that matches nothing gives only a warning here. Sign-off has not yet
timed the top, so its figures are not compared.

The top's final database holds 16 buffers (``rebuffer1814`` to
``rebuffer1841``) whose inputs are undriven and whose outputs have no load.
They carry no wire, and the script lists them apart from the annotation
check.
