r29: power by group of release 1.1, before the power recovery
=============================================================

What was run
------------

Release 1.2 lowers the partition's power, first the pixel banks and then the
clock network (Rosario-BIE architecture, section "Power recovery, release
1.2"). This run records where the power goes in the release 1.1 layouts of
both parts, before any change. The layouts are those of commit 45de07e, and
the activity, typical wires and port loads are those of the sign-off power
runs of run r28, read from the two clean builds of that run. Nothing was
rebuilt or simulated again.

``scripts/power_groups.tcl`` loads one level's ``final.def`` with the kit's
typical Liberty (``typ_1p20V_25C``, the corner of the power check), the
power run's typical SPEF and port loads, and the activity file that the
power run wrote (transitions per second and probability of a high for every
pin, counted over the run's window). It sums the power of every leaf
instance by group, holds the sum to the run's ``power_mw``, walks each clock
from its port, and weighs the banks' conditional clock-pin entries by the
run's probabilities. ``make power-groups`` runs it on both levels and both
runs, and respects ``GRADE``. The runs here were::

    make power-groups BUILD=<125 MHz build> POWER_GROUPS=<folder>
    make power-groups GRADE=133 BUILD=<grade build> POWER_GROUPS=<folder>
    make power-groups ... PNR="openroad -exit -no_init -no_splash -threads 4"

Each run of the script takes 3 s in the router and 20 s in OpenROAD. A
missing activity file, or one without entries, ends the script with exit 1::

    power: can't read missing.tcl
    power: failed
    power: can't read the activity in empty_activity.tcl (no activity entries)
    power: failed

Agreement with the power check
------------------------------

Under OpenROAD, the timer of the power check, the sum of the groups is
within 0.64% of ``power_mw`` in every run. Under the router the banks, the
clock network and the switching power agree, but the registers come out
3.8 to 4.9 mW lower in the partition and 5.7 to 7.0 mW lower at the top, so
the sums are 2.7% to 11.5% low. The router's
timer weighs the flops' conditional internal entries, which name the flop's
own output, differently from the power check's. The tables below are the
OpenROAD figures::

    power: sum 46.4576 mW against the power check's 46.5332 mW, difference -0.0757 mW (-0.163%)
    power: sum 42.6617 mW against the power check's 46.5332 mW, difference -3.8716 mW (-8.320%)

The first line is OpenROAD and the second is the router, on the partition's
workload run at 125 MHz.

Power by group
--------------

The partition, in mW. Leakage is 0.007 mW in every run and is included in the
groups.

==================== ========= ========= ========= =========
Group                125 MHz   125 MHz   133 MHz   133 MHz
                     workload  BIST      workload  BIST
==================== ========= ========= ========= =========
Pixel banks (4)      23.55     26.07     25.12     27.48
Clock network        4.95      4.58      5.09      4.70
Registers            11.76     10.53     12.57     11.18
Combinational        6.19      1.05      6.83      1.27
Leakage total        0.0072    0.0072    0.0074    0.0073
Sum                  46.46     42.22     49.60     44.62
Power check          46.53     42.49     49.67     44.87
Difference           -0.16%    -0.64%    -0.14%    -0.55%
Router sum           42.66     37.68     45.54     39.72
==================== ========= ========= ========= =========

The top, in mW. The power check counts each partition at the larger of its
own two runs (46.53 mW and 49.67 mW), in both of the top's runs, and the
script does the same.

==================== ========= ========= ========= =========
Group                125 MHz   125 MHz   133 MHz   133 MHz
                     workload  BIST      workload  BIST
==================== ========= ========= ========= =========
Reference banks (2)  0.01      13.03     0.02      13.74
Partitions (4)       186.13    186.13    198.67    198.67
Clock network        6.53      6.69      6.75      6.92
Registers            13.75     15.12     14.66     16.12
Combinational        0.23      0.73      0.27      0.83
Leakage total        0.0060    0.0060    0.0063    0.0063
Sum                  206.66    221.71    220.36    236.28
Power check          206.64    222.83    220.37    237.48
Difference           +0.01%    -0.50%    0.00%     -0.51%
Router sum           201.04    215.31    214.39    229.45
==================== ========= ========= ========= =========

On the workload the pixel banks are 50.7% of the partition at both parts.

Bank read edges per image
-------------------------

The workload window holds 3 images (the bench's log opens image 0 at the
window's start, 26,131 ns at 125 MHz, and closes image 2 at its end) and
132,277 clock edges at both parts. The activity file gives each pin's
transitions and time high only, so the edges at which A_MEN and A_REN are
both high are not counted in it, and the simulation's own count file was not
kept. In the 1.1 sampler A_REN is a point without a write and A_MEN is a
point or a write, so every edge with A_REN high also has A_MEN high, and the
read edges follow from P(A_REN):

================================ ============== ==============
Figure (each of the 4 banks)     125 MHz        133 MHz
================================ ============== ==============
P(A_MEN), P(A_REN), P(A_WEN)     0.823181,      0.823180,
                                 0.811569,      0.811568,
                                 0.011612       0.011612
Edges with A_REN high, window    107,352        107,352
Read edges per image             35,784         35,784
Read edges per image, partition  143,136        143,136
Write edges per image            512            512
Read weight in the power check   0.660311       0.660309
================================ ============== ==============

A read edge per point gives 3 x 252 passes x 142 points = 107,352, which
matches. The 512 write edges are one image's words of each bank. At the top
the reference banks' clock entries come to under 0.001 mW on the workload.

How the power check weighs the bank entries
-------------------------------------------

The kit's typical SRAM Liberty puts a rise energy on A_CLK under eight
conditions, with no fall energy (the same eight on A_BIST_CLK, under the
BIST enables):

=============================== ============
Condition on A_CLK              Energy (pJ)
=============================== ============
A_MEN & !A_WEN & A_REN          68.8967
A_MEN & A_WEN & !A_REN          80.0160
A_MEN & A_WEN & A_REN           91.4230
!A_MEN & !A_WEN & A_REN         0.3537
!A_MEN & A_WEN & A_REN          2.1267
!A_MEN & A_WEN & !A_REN         0.5537
!A_MEN & !A_WEN & !A_REN        0
A_MEN & !A_WEN & !A_REN         0
=============================== ============

The power check weighs each entry by the product of its pins' probabilities,
taking the pins as independent, at one edge a cycle. For one bank at
125 MHz::

    bank: u_bank0.u_macro    A_MEN & !A_WEN & A_REN                   P 0.660311    5.6867 mW
    bank: u_bank0.u_macro    !A_MEN & !A_WEN & A_REN                  P 0.141834    0.0063 mW
    bank: u_bank0.u_macro    clock entries weighed 5.8001 mW, internal 5.8861 mW, other pins 0.0861 mW

68.8967 pJ x 0.660311 x 125 MHz gives the 5.6867 mW of the read entry. The
clock entries and the input pins' own entries give the bank's internal power
as the timer finds it (4 x 5.8861 = 23.54 mW, and 25.11 mW at 133 MHz from
6.2785 mW a bank). The weighing counts 87,344 read edges in the window where
107,352 occur, and gives 0.1418 weight to A_REN without A_MEN, which no edge
has. Priced edge by edge, the reads and writes would come to about 7.11 mW a
bank (estimate, 28.4 mW for the four), against 5.80 mW weighed.

In BIST the functional enables are low, and A_BIST_CLK carries the energy.
P(A_BIST_MEN) = 0.857706 equals P(A_BIST_REN) + P(A_BIST_WEN) = 0.429440 +
0.428266 at 125 MHz, so reads and writes never share an edge. Each bank
reads on 5,120 edges (10 a word) and writes on 5,106 of the 11,922 edges of
the BIST window. The check gives the read-and-write entry (91.4 pJ) a weight
of 0.158 and 1.80 mW, although no edge has both. Its clock entries come to
5.72 mW a bank (6.03 mW at 133 MHz), and the other pins add 0.79 mW
(0.84 mW).

Partition clock network
-----------------------

The clock network is every cell that the walk from the ``clk`` port reaches
before a register or macro pin: buffers, inverters, clock gates and any other
cell on the way. A stage is one such cell.

================================ ============== ==============
Figure                           125 MHz        133 MHz
================================ ============== ==============
Share of the partition, workload 10.7%          10.3%
Share of the partition, BIST     10.8%          10.5%
Cells in the network             672            605
Stages to a register clock pin   13 to 14       11 to 12
Stages to a bank clock pin       13             10
Cells driving a single load      73             46
Of which buffers or inverters    63             36
================================ ============== ==============

At the top the ``clk`` port reaches the partitions' pins through 10 stages
(9 at 133 MHz) and the top's registers through 22 to 24 (21 to 22). The top's
clock network is 3.2% and 3.1% of the top's workload power.

Not measured
------------

- The edges at which A_MEN and A_REN are both high, counted edge by edge.
  The figures above rest on the activity's probabilities and the sampler's
  RTL.
- The power at the slow and fast corners, and glitch power, which the power
  check's zero-delay activity leaves out.
- The partitions inside the top's own run. The top counts each partition at
  its own run's figure, as the power check does.
- The remaining 0.25 to 0.27 mW (partition) and 1.1 to 1.2 mW (top) between
  the sum and the power check in the BIST runs, and the router's lower
  register figure, which were not traced to single cells.
