r21: clean rebuild and whole sign-off, top port and load repairs
================================================================

Both levels were built from an empty build folder with the committed
sources of 85514fd (``make final-top views-quad views-top``), after the
clock trunk's buffers were spaced 250 um apart and repair was given a slew
and load margin. The whole sign-off then ran at both levels in every mode
(``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record``), partition first.
The partition passed in 11 minutes. The top failed one check after 14
minutes.

Clock insertion
---------------

The trunk's buffers stood every 100 um before. The partition's tree then
took 3.03 ns at the slow corner, and the top's insertion, flat through the
partitions, was 5.22 ns against the limit of 5.1 ns.

================================ ============ ============
Figure (slow corner)             100 um       250 um
================================ ============ ============
Partition insertion (ns)         3.03         2.23
Partition skew (ns)              \-           0.24
Top insertion, flat (ns)         5.22         3.56
Top skew, flat (ns)              \-           0.33
================================ ============ ============

The figures at 250 um are those of ``make check-clocks``. Flat timing
(``make flat-timing``) gave 3.61 ns of insertion and 0.37 ns of skew at the
slow corner in bist mode.

Top electrical misses
---------------------

Sign-off's electrical check failed at the top in every mode::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew6505/A 3.143 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew6497/X 452.3 fF (at most 300)
    port_buffers | 2 ports meet logic with no buffer or pad between: pix_sof, pix_valid

The ECO's repair had split the load of ``cof_data[139]`` and
``cof_data[137]``, which run from the spine to three partitions, with
``sg13g2_buf_1`` cells. The router then drew the new net between two of
them with 2,065 um of wire for a distance of 280 um, and nothing timed the
result before the final stage. The flow's own extraction of the final
database showed the same 3 slew and 2 load misses. Separately, setup repair
after the clock tree had folded the port buffers of ``pix_sof`` and
``pix_valid`` into an ``and3`` gate 1.4 mm from the ports.

The top now keeps its input port buffers from repair, and the ECO writes
what the extracted wires still miss (slew, load and slack), and runs again
on its own database while anything is left, up to three rounds
(27c13c9). A first try also kept the output port buffers, and sign-off
then found ``output4361`` unable to drive the 1.45 mm wire out to
``pix_ready`` (398 fF, limit 300 fF), so output buffers stay free. On the
rebuilt top the first ECO round left no miss, and sign-off's electrical,
slack and clock checks passed.

================================ ============ ============
Figure                           85514fd      27c13c9
================================ ============ ============
Slew misses                      3            0
Load misses                      2            0
Ports without a buffer           2            0
Setup slack, slow (ns)           +0.601       +0.521
Hold slack, fast (ns)            +0.048       +0.061
Cell area (um2)                  417,927      417,659
================================ ============ ============

Other results
-------------

The partition's whole run passed every check, with these figures:

============================= ============
Figure                        rosario_quad
============================= ============
Setup slack, slow (ns)        +0.459
Hold slack, fast (ns)         +0.020
Clock latency (ns)            2.039
Clock skew (ns)               0.211
Power, workload (mW)          46.54
IR drop                       0.021%
Lines and branches covered    99.7%, 99.3%
Mutants caught                30 of 30, control 16 of 20
============================= ============

At the top, every check but the electrical one passed on 85514fd: DRC,
LVS, antennas, timing in all four modes at all three corners, clocks,
crossings, equivalence, the bench, gate-level simulation, coverage (99.4%
of lines, 98.8% of branches) and mutants (28 of 30, control 16 of 20).
The mutants that survived at either level stand in the runs record r22.

Not run here: DRC density, which sign-off does not check, and the power
runs of the top, which were stopped once the top had to be built again.
