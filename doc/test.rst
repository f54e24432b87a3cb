Rosario-BIE tester pin protocol
===============================

Rosario-BIE is tested through its TAP, its eight scan chains and the memory
BIST of its 18 banks. The TAP is an IEEE 1149.1 controller on ``tap_tck``
with IDCODE, BIST and SCAN_MODE instructions. SCAN_MODE sets the test-mode
register, which switches the reset synchronizers to bypass for scan. BIST
runs March C- on every bank at once and reports a fail bit per bank. The
budgets below are those of the block's own ports. The chip's pads and its
wiring to them take the rest of each tester period and are outside this
block's sign-off.

Test pins by mode
-----------------

The four modes are those of the constraints. Test mode is the TAP's
test-mode register, which SCAN_MODE sets.

================= === ======================= ======================= ======================= =======================
Pin               Dir func                    shift                   capture                 bist
================= === ======================= ======================= ======================= =======================
``clk``           in  8 ns                    40 ns, in phase with    Pulses 8 ns apart       8 ns
                                              ``apb_clk``
``apb_clk``       in  20 ns                   40 ns, in phase with    Pulses 20 ns apart, in  20 ns
                                              ``clk``                 captures of their own
``tap_tck``       in  50 ns                   Stopped low             Stopped low             50 ns
``rst_n``         in  High after reset        High                    High                    High after reset
``apb_rst_n``     in  High after reset        High                    High                    High after reset
``tap_trst_n``    in  High after reset        High                    High                    High after reset
``tap_tms``       in  TAP sequences           Low                     Low                     TAP sequences
``tap_tdi``       in  TAP sequences           Low                     Low                     TAP sequences
``tap_tdo``       out TAP sequences           Low                     Low                     Status reads
``scan_en``       in  Low                     High                    Low                     Low
``scan_in[7:0]``  in  Low                     Chain data              Low                     Low
``scan_out[7:0]`` out Not strobed             Chain data              Not strobed             Not strobed
Test mode             0                       1                       1                       0
TAP instruction       Any                     SCAN_MODE               SCAN_MODE               BIST
================= === ======================= ======================= ======================= =======================

"High after reset" means that the pin was held low for its minimum length
and then released, as the specification gives them: ``rst_n`` for 8
``clk`` cycles, ``apb_rst_n`` for 4 ``apb_clk`` cycles and ``tap_trst_n``
for 2 ``tap_tck`` cycles with TMS high. In shift and capture the three
resets stay high for the whole session, because the reset synchronizers
then pass them straight to the registers and the constraints of both modes
hold them inactive. ``tap_trst_n`` must also stay high, because a TAP reset
clears test mode. The TAP's flops are on no chain, so the TAP keeps
SCAN_MODE and test mode through shift and capture while TCK stands still.

TAP sequences
-------------

Each sequence is a table of steps, and each character of a TMS, TDI or TDO
string is one TCK cycle, in the order that you apply them. A cycle lasts
50 ns and ends with the rising edge of ``tap_tck`` that samples TMS and
TDI. TCK is high for the first 25 ns of the cycle and low for the last
25 ns. You drive TMS and TDI 10 ns into the cycle and strobe TDO at 45 ns,
5 ns before the cycle ends. ``tap_tdo`` changes on the falling edge, so the
bit that you strobe in a cycle is the bit that the rising edge at the end of
that cycle shifts out, and the TDI and TDO bits in one position belong to
the same shift. Both registers shift least significant bit first.

The strings are written in cycle order, left to right, in groups of eight.
``tap_tdo`` is low outside Shift-IR and Shift-DR, so a 0 in a TDO string
outside the shift steps is a real expected value. An ``x`` marks a TDO bit that
depends on the history of the run, and the text below the table gives its
values. Every sequence except the reset starts and ends in Run-Test/Idle.

The instruction register captures ``0101``, so every instruction load reads
``1010`` on TDO. Note that this capture value is also the SCAN_MODE code: an
instruction scan that passes from Capture-IR to Update-IR without a full
four-bit shift can select SCAN_MODE.

TAP reset
~~~~~~~~~

You hold ``tap_trst_n`` low for at least 2 TCK cycles with TMS high, and
release it 30 ns into a cycle (5 ns after the falling edge of TCK), so that
the controller follows TMS from the next rising edge. The reset puts the
controller in Test-Logic-Reset, selects IDCODE and clears test mode.

=============== ====== ======== ======== ======== ============== =================
Step            Cycles TMS      TDI      TDO      ``tap_trst_n`` State after
=============== ====== ======== ======== ======== ============== =================
Reset           2      11       00       00       low, then high Test-Logic-Reset
                                                  at 30 ns of
                                                  cycle 2
Hold in reset   5      11111    00000    00000    high           Test-Logic-Reset
To idle         1      0        0        0        high           Run-Test/Idle
=============== ====== ======== ======== ======== ============== =================

Without ``tap_trst_n`` the last two steps alone (five cycles with TMS high
from any state, then one with TMS low) reset the controller in the same way.

IDCODE read
~~~~~~~~~~~

After a TAP reset IDCODE is selected, so the data register scan reads it
directly. At any other time you first load ``0001`` as in the instruction
loads below. The expected value is ``0x1B1E0001``.

========== ====== =================================== =================================== =================================== ==============
Step       Cycles TMS                                 TDI                                 TDO                                 State after
========== ====== =================================== =================================== =================================== ==============
To shift   3      100                                 000                                 000                                 Shift-DR
Shift      32     00000000 00000000 00000000 00000001 00000000 00000000 00000000 00000000 10000000 00000000 01111000 11011000 Exit1-DR
Update     2      10                                  00                                  00                                  Run-Test/Idle
========== ====== =================================== =================================== =================================== ==============

SCAN_MODE entry
~~~~~~~~~~~~~~~

The entry loads SCAN_MODE, writes 1 into its one-bit data register and reads
it back from a second scan. The first scan reads the old test mode (0 after
a TAP reset), and the second must read 1. Test mode rises at the rising edge
that ends the second cycle of the first Update DR step, as the controller
leaves Update-DR.

============== ====== ======== ======== ======== ==============
Step           Cycles TMS      TDI      TDO      State after
============== ====== ======== ======== ======== ==============
To shift IR    4      1100     0000     0000     Shift-IR
Shift IR       4      0001     1010     1010     Exit1-IR
Update IR      2      10       00       00       Run-Test/Idle
To shift DR    3      100      000      000      Shift-DR
Shift DR       1      1        1        0        Exit1-DR
Update DR      2      10       00       00       Run-Test/Idle
To shift DR    3      100      000      000      Shift-DR
Shift DR       1      1        1        1        Exit1-DR
Update DR      2      10       00       00       Run-Test/Idle
============== ====== ======== ======== ======== ==============

You then stop TCK low in Run-Test/Idle, with TMS low and ``tap_trst_n``
high, for the whole scan session. A TAP reset, or five cycles with TMS
high, clears test mode.

SCAN_MODE exit
~~~~~~~~~~~~~~

With SCAN_MODE still selected, one data register scan writes 0. It reads 1
(the test mode being left) and test mode falls at the rising edge that ends
the sequence. A TAP reset clears test mode as well.

============== ====== ======== ======== ======== ==============
Step           Cycles TMS      TDI      TDO      State after
============== ====== ======== ======== ======== ==============
To shift DR    3      100      000      000      Shift-DR
Shift DR       1      1        0        1        Exit1-DR
Update DR      2      10       00       00       Run-Test/Idle
============== ====== ======== ======== ======== ==============

BIST start
~~~~~~~~~~

The start loads BIST (``0100``) and scans its 20-bit data register with bit
0 set. The scan shifts out the status captured at its start. That is
``0x00000`` after a core reset and ``0x80000`` after a run in which every
bank passed, so the 20 ``x`` bits read ``00000000 00000000 0000`` or
``00000000 00000000 0001``. The start request is raised at the rising edge
that ends the sequence, as the controller leaves Update-DR.

============== ====== ========================== ========================== ========================== ==============
Step           Cycles TMS                        TDI                        TDO                        State after
============== ====== ========================== ========================== ========================== ==============
To shift IR    4      1100                       0000                       0000                       Shift-IR
Shift IR       4      0001                       0010                       1010                       Exit1-IR
Update IR      2      10                         00                         00                         Run-Test/Idle
To shift DR    3      100                        000                        000                        Shift-DR
Shift DR       20     00000000 00000000 0001     10000000 00000000 0000     xxxxxxxx xxxxxxxx xxxx     Exit1-DR
Update DR      2      10                         00                         00                         Run-Test/Idle
============== ====== ========================== ========================== ========================== ==============

BIST status poll and result read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With BIST still selected, a data register scan with TDI low reads the
status and starts nothing. TDI bit 0 must be 0 in every poll, because a 1
starts another run once the current one has ended. The poll and the result
read are the same scan.

============== ====== ========================== ========================== ========================== ==============
Step           Cycles TMS                        TDI                        TDO                        State after
============== ====== ========================== ========================== ========================== ==============
To shift DR    3      100                        000                        000                        Shift-DR
Shift DR       20     00000000 00000000 0001     00000000 00000000 0000     xxxxxxxx xxxxxxxx xxxx     Exit1-DR
Update DR      2      10                         00                         00                         Run-Test/Idle
============== ====== ========================== ========================== ========================== ==============

The 20 bits read, in cycle order, are fail bits 0 to 17, then running
(bit 18) and done (bit 19):

=================================== ======== ==============================
TDO of the shift step               Status   Meaning
=================================== ======== ==============================
``00000000 00000000 0010``          0x40000  Running, no fail so far
``00000000 00000000 0001``          0x80000  Done, every bank passed
``00000000 00000000 0001`` with a 1 0x8xxxx  Done, bank i failed
in column i + 1 (i from 0 to 17)
``00000000 00000000 0000``          0x00000  No run since the core reset
=================================== ======== ==============================

Fail bit i belongs to bank i of partition ``i / 4`` (q0 first) for i from 0
to 15, and to reference bank ``i - 16`` for 16 and 17:

=========== ===================== ==========================================
Fail bits   Partition or store    Banks
=========== ===================== ==========================================
0 to 3      q0, ``u_quad_se``     ``u_bank0`` to ``u_bank3``
4 to 7      q1, ``u_quad_sw``     ``u_bank0`` to ``u_bank3``
8 to 11     q2, ``u_quad_nw``     ``u_bank0`` to ``u_bank3``
12 to 15    q3, ``u_quad_ne``     ``u_bank0`` to ``u_bank3``
16, 17      reference store       ``u_refstore.u_bank0``, ``u_refstore.u_bank1``
=========== ===================== ==========================================

The gate-level BIST runs (``make bist-gates``) make chosen banks fail and
read this mapping back through the TAP. The fail bits are
settled whenever done reads 1. While running reads 1 they can already show
a failing bank.

Memory BIST
-----------

BIST runs in the bist mode of the pin table, with test mode off and
``scan_en`` low, and ``clk`` at 8 ns for the whole run. A run from power-up
goes as follows:

#. Hold ``rst_n``, ``apb_rst_n`` and ``tap_trst_n`` low with every clock
   running, for at least their minimum lengths, and reset the TAP as in TAP
   reset above.
#. Release ``rst_n`` and ``apb_rst_n``, each at a falling edge of its own
   clock. Keep the APB idle (``apb_sel`` low).
#. Read IDCODE and compare it with ``0x1B1E0001``.
#. Apply BIST start. Begin it only after ``rst_n`` is released, because a
   start whose Update-DR comes while the core is in reset, or before the
   core's acknowledge of the reset has crossed back into ``tap_tck``, is
   dropped.
#. Keep TCK running with TMS low in Run-Test/Idle for at least 1,641 cycles
   (1,700 leaves a margin), then apply one result read. A pass reads
   ``0x80000``.

You can poll instead of waiting. A poll right after the start reads
``0x40000``, because the running bit is set within 3 ``clk`` cycles of the
start's last rising edge and reaches the TAP before the poll's Capture-DR.
A start while a run is pending or running is ignored. BIST starts only when the
engine is idle, so a start during an image waits for its end word.

After a run the reference store holds the checkerboard background and the
reference-invalid status is set, so ``pix_ready`` stays low until you load
the store over APB and clear ``STATUS.ref_invalid``, as the specification
describes.

Run time
~~~~~~~~

The controller runs six March elements over 512 addresses for each of the
two backgrounds, with 1 + 2 + 2 + 2 + 2 + 1 = 10 operations an address, one
operation a cycle. From the start's last rising edge of TCK, that makes:

=============================================== ===============
Part                                            ``clk`` cycles
=============================================== ===============
Start request through its synchronizer          2
Accept, then start when the engine is idle      2
Enter, with the bank ports idle                 1
March C-, 2 x 512 x 10 operations               10,240
Leave, until the fail bits have settled         16
Total, at most 82.09 µs at 8 ns                 10,261
=============================================== ===============

The done bit then passes two ``tap_tck`` flops, so it is captured by a
Capture-DR at the 1,644th rising edge after the start or later, and the
result read, whose Capture-DR is its third cycle, reads it after 1,641 idle
cycles.

These figures were measured in the four-state simulator on the RTL of the
frozen sources (commit 5163fc1) with the kit's bank models, by a testbench
that reads the tables of this page and applies them as they stand. Over
nine phases of ``clk`` against TCK, done rose 82,081 to 82,088 ns after the
start and reached the TAP 1,643 TCK cycles after it. A result read after
1,640 idle cycles read ``0x40000``, and one after 1,641 read ``0x80000``.
The top-level testbench's ``FIGURE bist_cycles`` (11,923 in runs r22 and r23)
counts from the APB status read that first shows BIST active to the one
that first shows it ended, and that read waits for a TAP poll made every
1,500 cycles, so it is an upper bound and not the run time.

The gate-level BIST runs (``make bist-gates``, run r23) apply these
sequences to the top's final netlist with the partition's final netlist in
all four places. There the partition's pins saw ``bist_en`` high for 10,243
``clk`` cycles and 10,240 bank operations, and the status poll, repeated with no idle cycles between polls, first
read done at its 67th poll, 10,331 cycles after the start.

The run time scales with the ``clk`` period. At another TCK period, the
result read's Capture-DR must come at least 82.1 µs plus three TCK cycles
after the start's last rising edge.

Scan
----

Chains
~~~~~~

Every flip-flop except the TAP's is on one of eight chains. Spare cells,
whose names begin with ``spare_``, are on none. Chain i runs from
``scan_in[i]`` through one segment in each partition, in the order
``u_quad_sw``, ``u_quad_nw``, ``u_quad_ne``, ``u_quad_se``, and then through
a segment of the top to ``scan_out[i]``. Each partition segment ends in a
lockup latch. A top segment that holds ``apb_clk`` flops takes them first
and has one more latch where the clock changes to ``clk`` (chain 0). A
latch adds no shift cycle. These are the lengths of release 1.2 (run r30),
the same in both parts. The read suppression added 44 registers to each
partition, so each partition segment grew by 5 or 6 flops and each chain
by 20 to 24 over release 1.1's 2,072 to 2,077:

===== ================= ===== ============== ============
Chain Partition segment Top   Lockup latches Shift cycles
===== ================= ===== ============== ============
0     390               532   5              2,092
1     391               532   4              2,096
2     390               533   4              2,093
3     391               532   4              2,096
4     391               532   4              2,096
5     390               533   4              2,093
6     391               532   4              2,096
7     391               533   4              2,097
===== ================= ===== ============== ============

The lengths change when the layout does. The hand-off file
``rosario_bie_scan_chains.txt`` gives all eight chains of the delivered
layout in one file, each in shift order from its ``scan_in`` port to its
``scan_out`` port, with its number of shift cycles and, for every element,
its position, its kind (flop or lockup latch), the clock port at the root of
its clock pin and its full instance path. Take the lengths and the cell
order for the patterns from that file.

Entry
~~~~~

#. Hold ``rst_n`` and ``apb_rst_n`` low and reset the TAP.
#. Apply SCAN_MODE entry and check that the second scan reads 1.
#. Stop TCK low in Run-Test/Idle with TMS low.
#. Release ``rst_n`` and ``apb_rst_n`` with ``clk`` and ``apb_clk`` low,
   and hold them high from then on. In test mode they reach the registers
   directly, without the synchronizers' two cycles.

Entering test mode with the resets low keeps the reset nets low while the
synchronizers' multiplexers switch, because the synchronizers' outputs and
the pins are both low then.

Load and unload
~~~~~~~~~~~~~~~

Shift with ``scan_en`` high and ``clk`` and ``apb_clk`` driven in phase at
40 ns, high for the first 20 ns. The lockup latches rely on that duty cycle,
since each latch is open while the clock of the flop before it is low.
Drive ``scan_in`` 10 ns after each rising edge and strobe ``scan_out`` at
35 ns, 5 ns before the next rising edge. All eight chains shift together for
the length of the longest chain, and you pad the shorter chains with don't
care bits at the start of their load.

For a chain of L shift cycles, with cycles counted from 0 and the rising
edge at the end of each cycle:

* after a load of L cycles, the flop at position p holds the bit driven in
  cycle L - 1 - p;
* in an unload, the strobe in cycle k reads the flop at position L - 1 - k,
  so the strobe before the first shift edge reads the last flop of the
  chain.

Each unload overlaps the load of the next pattern.

Capture
~~~~~~~

#. Stop the clocks low after the last shift edge, and drop ``scan_en`` 10 ns
   after that edge.
#. Give the first capture pulse no sooner than 40 ns after the last shift
   edge. ``scan_en`` is timed only in shift mode, against a 40 ns clock, so
   it has settled only after one shift period.
#. Pulse ``clk`` at 125 MHz (8 ns apart, high for 4 ns), as many times as
   the pattern asks.
#. Raise ``scan_en`` 10 ns after the last capture edge and give the first
   shift edge no sooner than 40 ns after the last capture edge.

Pulse ``clk`` and ``apb_clk`` in different captures. Capture mode times the
paths between the two clocks only as a crossing (at most 8 ns, with no hold
check), so a capture that pulses both must mask every flop that takes data
from the other clock's domain. An ``apb_clk`` capture gives its pulses 20 ns
apart, high for 10 ns. The resets stay high in capture. The sign-off timing
holds them inactive in both scan modes, so a pattern that pulses a reset is
not covered by it.

Exit
~~~~

#. Hold ``scan_en`` low and the clocks still.
#. Pull ``rst_n`` and ``apb_rst_n`` low. In test mode they act at once.
#. Apply SCAN_MODE exit, or reset the TAP.
#. Run ``clk`` and ``apb_clk`` at their functional periods, hold the resets
   for their minimum lengths and release them.

The core then starts from reset through its synchronizers, and the engine's
state from the scan patterns is gone. The bank contents are whatever the
patterns wrote.

Timing at the pins
------------------

The constraints give every input a driver of ``sg13g2_buf_4`` and every
output a load of 20 fF, and the port budgets below. Each budget counts from
the mean arrival of its clock at the registers of the layout, not from the
clock pin. The minimum delay is 0 ns at every port, so an input may change
from that arrival on and an output holds until the arrival of the next
edge.

=========================== ======== ========= ========= ========= =========
Ports                       Clock    func      shift     capture   bist
=========================== ======== ========= ========= ========= =========
``scan_en``, ``scan_in``    ``clk``  3.2 ns    16 ns     3.2 ns    3.2 ns
``scan_out``                ``clk``  3.2 ns    16 ns     3.2 ns    3.2 ns
``tap_tms``, ``tap_tdi``    TCK      20 ns     20 ns     20 ns     20 ns
``tap_tdo``                 TCK      20 ns     20 ns     20 ns     20 ns
=========================== ======== ========= ========= ========= =========

The scan ports keep 40% of the period in every mode, so they stay
constrained where they idle. Outside shift, ``scan_en`` is held low by the
constraints and only ``scan_in`` and ``scan_out`` are timed. ``tap_tdo`` is
launched by the falling edge and its budget counts back from the next
rising edge. Each reset asserts asynchronously and must reach its
registers within 8 ns. In func and bist its release is synchronized in its
own domain, and in shift and capture it is held high and not timed, so you
change the resets there only while the clocks stand still.

The mean clock arrivals of run r23, from the top's sign-off, are:

=========== ======== ======== ========
Clock       Slow     Typical  Fast
=========== ======== ======== ========
``clk``     3.294 ns 2.058 ns 1.385 ns
``apb_clk`` 0.463 ns 0.290 ns 0.194 ns
``tap_tck`` 1.425 ns 0.888 ns 0.596 ns
=========== ======== ======== ========

Counted from the rising edge at the pins, with the slow arrival for the
earliest point and the fast one for the latest, that leaves these windows
at every corner:

=================================== ========================= ========================
Pins                                Window                    This page's tester point
=================================== ========================= ========================
``scan_en``, ``scan_in`` in shift   change 3.3 to 17.3 ns     10 ns
``scan_out`` in shift               valid 27.3 to 41.3 ns     35 ns
``tap_tms``, ``tap_tdi``            change 1.5 to 20.5 ns     10 ns
``tap_tdo``                         valid 31.5 to 75 ns       45 ns
=================================== ========================= ========================

The windows take no account of the 250 ps setup uncertainty or of the
chip's pads. Note that the project's scan shift simulation and the RTL
testbench change their inputs at the falling edge, 20 ns into a shift cycle
and 25 ns into a TCK cycle. That lies outside these windows. It does not
matter in a simulation with zero delays, but a tester must keep to the
windows, because they are what sign-off checked.

The 133 MHz grade
-----------------

The grade keeps every pin, sequence, chain and window of this page but
the core clock, which runs at 7.5 ns in func, capture and bist (40 ns in
shift, as before):

* BIST takes the same 10,261 ``clk`` cycles from the start's last rising
  edge of TCK, at most 76.96 µs at 7.5 ns. The result read's Capture-DR must
  come at least 77.0 µs plus three TCK cycles after the start, about 1,543
  TCK cycles at 50 ns, so the 1.0 sequence, which waits 1,641 idle cycles,
  serves the grade unchanged. In the gate-level BIST runs on the grade's
  five final netlists (``make bist-gates GRADE=133``, run r26),
  all 18 fail bits read 0 with the kit's model and the status
  poll first read done 10,354 ``clk`` cycles after the start.
* Capture pulses ``clk`` at 133 MHz: 7.5 ns apart, high for 3.75 ns, as
  many times as the pattern asks. Capture mode times the paths between
  ``clk`` and ``apb_clk`` only as a crossing of at most 7.5 ns.
* The scan ports keep 16 ns of the 40 ns shift period, and 3.2 ns where
  they idle, as in the 125 MHz part.
