Rosario-BIE interface
=====================

This is what you see at the ports and registers of ``rosario_bie`` and of
its partition ``rosario_quad``. Arithmetic, geometry and word formats are in
the specification; this page gives the handshakes, the registers and the
outcome wherever two requests meet on one address or resource.

Top-level ports
---------------

================== === ===== ======== =======================================
Port               Dir Width Clock    Use
================== === ===== ======== =======================================
``clk``            in  1              Core clock, 125 MHz
``rst_n``          in  1     async    Core reset, active low
``pix_valid``      in  1     clk      Pixel word valid
``pix_ready``      out 1     clk      Pixel word accepted when both high
``pix_sof``        in  1     clk      First word of an image
``pix_data``       in  64    clk      Eight pixels, byte i at column 8w + i
``pix_mold``       in  4     clk      Mold number, sampled with ``pix_sof``
``res_valid``      out 1     clk      Result word valid
``res_ready``      in  1     clk      Result word taken when both high
``res_last``       out 1     clk      End word of an image
``res_data``       out 32    clk      Result word
``apb_clk``        in  1              APB clock, 50 MHz
``apb_rst_n``      in  1     async    APB reset, active low
``apb_addr``       in  14    apb_clk  Byte address
``apb_sel``        in  1     apb_clk
``apb_enable``     in  1     apb_clk
``apb_write``      in  1     apb_clk
``apb_wdata``      in  32    apb_clk
``apb_rdata``      out 32    apb_clk
``apb_ready``      out 1     apb_clk
``apb_slverr``     out 1     apb_clk
``apb_irq``        out 1     apb_clk  Image-done interrupt, level
``tap_tck``        in  1              TAP clock, 20 MHz
``tap_trst_n``     in  1     async    TAP reset, active low
``tap_tms``        in  1     tap_tck
``tap_tdi``        in  1     tap_tck
``tap_tdo``        out 1     tap_tck  Changes on the falling edge
``scan_en``        in  1     clk      Scan shift enable
``scan_in``        in  8     clk      Scan chain inputs
``scan_out``       out 8     clk      Scan chain outputs, tied low in RTL
================== === ===== ======== =======================================

Pixel input
~~~~~~~~~~~

A word is accepted in a cycle where ``pix_valid`` and ``pix_ready`` are both
high. A word with ``pix_sof`` high starts an image as word 0, samples
``pix_mold``, and restarts the count even in the middle of an image. Words
accepted before the first ``pix_sof`` after reset are dropped. When word
8,191 is accepted, ``pix_ready`` falls in the next cycle and inspection
starts. Words accepted after an image has ended and before the next
``pix_sof`` are dropped too.

``pix_ready`` is low while ``rst_n`` is low or its synchronizer has not yet
released, while an image is being inspected, while BIST runs, and while the
reference-invalid status is set. ``pix_sof``, ``pix_data`` and ``pix_mold``
may change freely while ``pix_valid`` is low, and ``pix_valid`` may fall
before its word is accepted.

Result output
~~~~~~~~~~~~~

``res_valid`` stays high with its word until ``res_ready`` takes it. The
queue holds 40 words. ``res_valid`` is low while ``rst_n`` is low, and a
core reset empties the queue.

APB
~~~

Transfers follow AMBA APB with wait states. An access takes one setup cycle
and then waits with ``apb_ready`` low until the core has answered across the
clock crossing. Only 32-bit accesses are supported, and ``apb_addr[1:0]`` is
ignored.

``apb_ready`` is never high while ``apb_enable`` is low. Note that the slave
does not read ``apb_enable``. It takes an access on ``apb_sel`` at the edge
that ends the setup phase, raises ``apb_ready`` at that edge at the earliest,
and drops it at the edge that ends the access. The rule therefore holds for
any master whose setup phase lasts one cycle, as APB requires.

The length of an access is counted in ``apb_clk`` cycles from its setup cycle
to the cycle in which ``apb_ready`` is high, both included:

================================================= ===========================
Access                                            ``apb_clk`` cycles
================================================= ===========================
Started while the core is in reset                2, or 3 to 4 where ``rst_n``
                                                  fell within the two
                                                  ``apb_clk`` edges before
                                                  the setup phase ended;
                                                  after an APB reset see
                                                  below
Register, answered by the core                    6 after two or more idle
                                                  cycles, 6 or 7 after one,
                                                  7 or 8 back to back, never
                                                  fewer than 6
Store, answered by the core                       More than a register, and
                                                  more again behind the
                                                  engine's reads
================================================= ===========================

An access refused for a core reset is answered by the APB side alone, from
its synchronized copy of ``rst_n``, so it has no wait state. Every other
access crosses to the core and back. The slave launches the request at the
edge that ends the setup phase. The request passes two ``clk`` synchronizer
stages, the receiver accepts it on the next ``clk`` edge and answers a
register on the edge after that, so the acknowledge rises more than three
``clk`` periods after the launch edge. It then passes two ``apb_clk``
synchronizer stages, and the next edge sets ``apb_ready``. With ``clk`` at
8 ns and ``apb_clk`` at 20 ns the acknowledge is first sampled on the second
edge after the launch edge, which gives 1 + 2 + 3 = 6 cycles. For other
periods a register access takes at least 5 + floor(3 T\ :sub:`clk` /
T\ :sub:`apb`) cycles. A
synchronizer that resolves late adds a cycle. An access that starts while
the acknowledge of the one before is still falling adds up to two cycles:
the slave drops the request with ``apb_ready``, the receiver drops the
acknowledge three ``clk`` edges later, and the slave launches a new access
only once two ``apb_clk`` stages show the acknowledge low.

``apb_slverr`` is high with ``apb_ready`` when:

* the core is in reset when the access starts, or enters reset during it
  (the core's reset reaches the APB side through a synchronizer, so an access
  whose setup phase ends on the first or second ``apb_clk`` edge after the
  core leaves reset, two ``clk`` edges after ``rst_n`` rises, still gets the
  error, and one whose setup phase ends on the first or second edge after
  ``rst_n`` falls is launched, cut and writes nothing);
* the address is not mapped (0x201C to 0x3FFF);
* the access is to the store (0x0000 to 0x1FFF) while BIST runs, not while
  a BIST start waits for the engine.

An access that ends with an error reads zero, and writes nothing unless the
core had already completed it before a core reset cut it. Unused register
bits read as zero, and a write to a read-only field is ignored without
error.

After ``apb_rst_n`` is released the slave decides no access before the fifth
``apb_clk`` edge, when its own reset synchronizer and its copy of the core's
reset have settled. An access that starts earlier waits for that edge and is
then refused or launched as one whose setup phase ends there, whatever
``rst_n`` was when it started: refused with ``apb_slverr`` after 5 cycles in
all where the slave still sees the core in reset, and otherwise launched, a
register access then ending within 11 cycles and a write landing whole. If
the APB reset cut an access in flight, the next access also waits for that
access's acknowledge to fall.

``apb_irq`` is high while ``STATUS.image_done`` and ``CONTROL.irq_enable``
are both set. It is synchronized into ``apb_clk``, whose reset clears the
synchronizer, so ``apb_irq`` is low during an APB reset and until the fourth
``apb_clk`` edge after ``apb_rst_n`` rises.

Address map
~~~~~~~~~~~

=============== ============== ===========================================
Address         Name           Contents
=============== ============== ===========================================
0x0000-0x1FFF   Store          Entry (m, r) at ``(128 m + r) * 4``
0x2000          ID             Read-only ``0x0B1E0001``
0x2004          CONTROL        Read and write
0x2008          STATUS         Read, write 1 to clear
0x200C          RING_WINDOW    Read and write
0x2010          IMAGE_COUNT    Read-only
0x2014          LAST_END       Read-only, the last end word queued
0x2018          PARAMETERS     Read-only
=============== ============== ===========================================

Registers
~~~~~~~~~

=========== ====== ============== ===== ====================================
Register    Bits   Field          Reset Meaning
=========== ====== ============== ===== ====================================
CONTROL     0      irq_enable     0     Drives ``apb_irq`` from image_done
STATUS      0      busy           0     An image is loading or inspected;
                                        clears as its end word enters the
                                        queue
STATUS      1      ref_invalid    1     Set by ``rst_n`` and by BIST;
                                        write 1 to clear
STATUS      2      bist_active    0     BIST runs; 0 while a start waits
                                        for the engine
STATUS      3      image_done     0     Set when an end word enters the
                                        queue; write 1 to clear
RING_WINDOW 6:0    first          1     First ring inspected
RING_WINDOW 14:8   last           126   Last ring inspected
IMAGE_COUNT 15:0   count          0     Images finished, counted as the
                                        end word enters the queue; wraps
LAST_END    31:0   word           0     Copy of the last end word, loaded
                                        as it enters the queue
PARAMETERS  3:0    harmonics      H     NUM_HARMONICS
PARAMETERS  11:8   runs           8     K
=========== ====== ============== ===== ====================================

``busy``, ``image_done``, ``IMAGE_COUNT`` and ``LAST_END`` change in the
cycle in which the end word enters the result queue, also while
``res_ready`` holds it there.

The ring window is sampled when an image's first word is accepted. The
engine inspects rings ``max(first, 1)`` to ``min(last, 126)``. When that is
empty, only the end word is sent.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================== ============================
Case                                            Outcome
=============================================== ============================
Engine read and APB access to the store in one  The engine reads first; the
cycle                                           APB access waits
APB write to an entry the running image uses    Takes effect in the image
                                                if it lands before the
                                                engine reads the ring's
                                                entry, in the window given
                                                in the specification,
                                                Passes and throughput
APB clears image_done in the cycle an end word  image_done stays set
enters the queue
APB clears ref_invalid in the cycle BIST starts ref_invalid stays set
or while BIST runs
``rst_n`` during an APB access                  ``apb_slverr``, or a normal
                                                end where the core had
                                                answered before the reset;
                                                a register write is done
                                                whole or not at all; for a
                                                store write see the
                                                specification, Core reset
                                                and the store contents
``apb_rst_n`` during an access after its setup  The access completes in the
phase                                           core or not; never partly
BIST start while an image loads or is inspected BIST waits until the engine
                                                is idle (specification,
                                                Memory BIST)
``pix_sof`` during BIST                         Not accepted: ``pix_ready``
                                                is low
=============================================== ============================

TAP
~~~

The TAP follows IEEE 1149.1. TDI and TMS are sampled on the rising edge of
``tap_tck`` and ``tap_tdo`` changes on the falling edge. ``tap_tdo`` is low
outside Shift-IR and Shift-DR. Data registers shift least significant bit
first. Instructions are in the specification.

A BIST start from Update-DR reaches the core through a request and
acknowledge crossing. While a start is pending or BIST runs, further starts
are ignored. The running bit reads 1 from the moment a start is accepted,
also while BIST waits for the engine to become idle. The BIST
data register captures the status as synchronized into ``tap_tck``: the fail
bits are stable whenever done is read as 1.

Partition ports
---------------

All partition inputs and outputs are registered at the partition pins, and
all are in the ``clk`` domain. The four partitions run in lock step, so a
bus that the top routes between them keeps a fixed latency.
``H = NUM_HARMONICS``.

================== ==== ======= ==================================================
Port               Dir  Width   Use
================== ==== ======= ==================================================
``clk``            in   1       Core clock
``rst_n``          in   1       Core reset, synchronized in the top
``cfg_quad``       in   2       Quadrant number, tied at the top
``wr_valid``       in   1       Write one bank word
``wr_odd``         in   1       The word holds odd x
``wr_row``         in   7       ``y mod 128``
``wr_col``         in   3       ``(x mod 128) / 16``
``wr_data``        in   64      Eight pixels in increasing x
``seq_start``      in   1       Pass starts; one-cycle pulse
``seq_subtract``   in   1       The pass is a subtraction pass
``seq_ring``       in   7       Ring of the pass
``seq_slot``       in   1       Coefficient slot, the ring's parity
``seq_harmonic``   in   8H      Harmonic number of place j at ``[8j +: 8]``
``ref_entry``      in   32      Reference entry of the ring, held for the pass
``prj_valid``      out  1       Projection sums of the pass just ended
``prj_sum``        out  36H     Place j: cosine ``[36j +: 18]``, sine
                                ``[36j + 18 +: 18]``
``cof_valid``      in   1       Coefficients for a slot
``cof_slot``       in   1       Slot written
``cof_data``       in   28H     Place j: cosine ``[28j +: 14]``, sine
                                ``[28j + 14 +: 14]``
``edg_out_valid``  out  1       Edge sample out
``edg_out_tail``   out  1       0: head sample for the start neighbour, 1: tail
                                sample for the end neighbour
``edg_out_data``   out  8       Interpolated sample
``edg_in_valid``   in   1       Edge sample in
``edg_in_tail``    in   1       0: head from the start neighbour, 1: tail from
                                the end neighbour
``edg_in_data``    in   8       Interpolated sample
``run_valid``      out  1       Run record valid
``run_ready``      in   1       Run record taken
``run_end``        out  1       End-of-ring record
``run_sat``        out  1       With ``run_end``: the ring saturated
``run_start``      out  9       Global start angle
``run_length``     out  8       Run length, 1 to 128
``bist_en``        in   1       Drives ``A_BIST_EN`` of the banks
``bist_men``       in   1       BIST memory enable
``bist_wen``       in   1       BIST write
``bist_ren``       in   1       BIST read
``bist_addr``      in   9       BIST address
``bist_pattern``   in   2       Bit 0: complement; bit 1: checkerboard
``bist_check``     in   1       Compare the data of this read
``bist_clear``     in   1       Clear the fail bits
``bist_fail``      out  4       Sticky fail bit per bank
``scan_en``        in   1       Scan shift enable and clock-gate test enable
``scan_in``        in   8       Scan segment inputs
``scan_out``       out  8       Scan segment outputs, tied low in RTL
================== ==== ======= ==================================================

Partition timing
~~~~~~~~~~~~~~~~

* A pass starts with a ``seq_start`` pulse, at least 142 cycles after the
  previous one. ``ref_entry`` must be stable from the pulse of a subtraction
  pass to 60 cycles after it, and ``seq_harmonic`` from an image's first
  pass to its last.
* Each pass, a partition sends seven head samples and then seven tail
  samples on ``edg_out``, each with a one-cycle ``edg_out_valid``. The top
  delivers each to the neighbour named in the specification with the same
  fixed latency for all, at most 4 cycles from the partition's output
  register to the neighbour's input register.
* ``prj_valid`` pulses once at the end of each projection pass, with the
  sums of all places. ``cof_valid`` may pulse in any cycle, and a slot is
  written at most once between two subtraction passes that use it.
* A run record is taken in a cycle where ``run_valid`` and ``run_ready`` are
  both high at the pins. Because both are registered at the pins, the taken
  record is still shown in the next cycle, so ``run_ready`` must be low in
  that cycle and the top takes at most one record every two cycles. After a
  subtraction pass a partition sends at most K run records and one end
  record. Its run queue holds two rings, and the records of S(r) must all
  have been taken by the end of S(r+1).
* In the write port, ``wr_valid`` may be high in every cycle.
* The BIST inputs are registered at the pins, and the banks see an
  operation two cycles after the top's controller issues it. The data of a
  read with ``bist_check`` is compared with the expected word of that
  read's address and pattern, and a mismatch sets the bank's fail bit until
  ``bist_clear``.
