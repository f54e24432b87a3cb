Rosario-BIE specification
=========================

Rosario-BIE is the base inspection engine of a glass-container inspection
ASIC. It takes one 256 x 256, 8-bit image of a container base and reports
where each ring of the base departs from the mold's reference. For every ring
radius from 1 to 126 pixels it samples 512 angles, removes stipple with a
15-sample circular median, removes the mold's knurl pattern by projecting the
ring onto the mold's knurl harmonics and subtracting them, and compares the
residual with the mold's reference limits. Defects leave as runs on a 32-bit
result stream.

The engine is built in IHP SG13G2 for 125 MHz at the slow corner
(1.08 V, 125 C). It has two levels. Four copies of the partition
``rosario_quad`` each own one image quadrant with its four pixel banks. The
top level ``rosario_bie`` holds the ring sequencer, the harmonic combiner,
the reference store, the run merger, the APB registers, the TAP and the BIST
controller, on a vertical spine between the partitions.

Normal operation
----------------

You load the reference store over APB, clear the reference-invalid status,
and then stream images. For each image the camera-interface block writes
8,192 pixel words with a 4-bit mold number. When the last word is accepted,
``pix_ready`` falls and the engine inspects the rings of the ring window.
Results leave on ``res_*`` as run words, saturation words and one end word,
the last one marked by ``res_last``. When the end word has entered the result
queue, ``pix_ready`` rises for the next image.

Names and parameters
--------------------

=================== =====================================================
Item                Value
=================== =====================================================
Top level           ``rosario_bie``
Partition           ``rosario_quad``, instances ``u_quad_se`` (q0),
                    ``u_quad_sw`` (q1), ``u_quad_nw`` (q2),
                    ``u_quad_ne`` (q3)
Harmonics per ring  ``NUM_HARMONICS`` = H, default 5, range 1 to 6, never
                    overridden at instantiation
Runs per quadrant   K = 8 per ring
Rings inspected     1 to 126, narrowed by the ring window register
Wrappers            ``bie_sram_512x64``, ``bie_clock_gate``, ``bie_sync``,
                    ``bie_reset_sync``
=================== =====================================================

Image and quadrants
-------------------

A camera word carries eight pixels of one row. Word n of an image holds row
``y = n / 32`` and columns ``x = 8 (n mod 32) + i`` for byte i, with byte i at
``pix_data[8i+7:8i]``. The image centre lies between pixels at
(127.5, 127.5), with x to the right and y downward.

Each quadrant is held by one partition in a local frame whose column u and
row v count outward from the centre lines:

======== ========= ============== ============== ===========================
Quadrant Instance  x              y              Global angle g of local a
======== ========= ============== ============== ===========================
q0       u_quad_se ``128 + u``    ``128 + v``    ``a``
q1       u_quad_sw ``127 - u``    ``128 + v``    ``255 - a``
q2       u_quad_nw ``127 - u``    ``127 - v``    ``256 + a``
q3       u_quad_ne ``128 + u``    ``127 - v``    ``511 - a``
======== ========= ============== ============== ===========================

The 2-bit strap ``cfg_quad`` gives each copy its quadrant number. A
partition applies all quadrant mapping itself: pixel order on write, the
sign of each harmonic term, and local to global angle on its runs.

Pixel banks
~~~~~~~~~~~

A partition holds its 128 x 128 pixels in four 512 x 64 banks. Bank
``b = 2 (v mod 2) + (u mod 2)`` holds the pixels of one parity pair. Pixel
(u, v) lies in word ``(v / 2) * 8 + u / 16`` of its bank, at byte
``(u / 2) mod 8``. The four pixels of a bilinear neighbourhood always lie in
four different banks, so each sample takes one word from every bank.

A bank is read only for a new word. Each bank keeps the word address of its
last read and a held bit, and its capture register keeps the word that read
returned. A point reads the bank where its word address differs from the last
read or the bit is clear, and otherwise takes the held word, with the bank's
``A_MEN`` and ``A_REN`` both low. A cycle with a point and no write to the
bank sets the bit, and any other cycle clears it, so the first point of every
pass reads all four banks, and so does the first point after a write, a BIST
run or a reset. A word spans 16 columns, and consecutive angles move a ring-r
sample by about ``r * 2 pi / 512`` pixels, so about 27% of points read a new
word over rings 1 to 126, 53% at ring 126 and under 5% below ring 10.

The top pairs camera words 2j and 2j+1 of a row, which hold 16 pixels, and
writes them to the owning partition as two bank words: first the eight pixels
of even x, then the eight of odd x, each in increasing x. The partition
mirrors x and y where its quadrant needs it, which also swaps the parity and
reverses the byte order of a mirrored word.

Polar sampling
--------------

Global angle g runs from 0 to 511 at ``theta = 2 pi (g + 0.5) / 512``, so no
sample lies on a centre line. Local angle a runs from 0 to 127 at
``phi = 2 pi (a + 0.5) / 512``. Ring r takes the point
``(r cos phi - 0.5, r sin phi - 0.5)`` in the local frame.

All arithmetic is exact integer arithmetic. ``round(x)`` means
``floor(x + 0.5)``, and ``>>>`` is an arithmetic shift.

The sampler table has 128 entries:

``RCOS[a] = round(16384 cos(2 pi (a + 0.5) / 512))``, and
``RSIN[a] = RCOS[127 - a]``.

For ring r and local angle a:

#. ``X = r * RCOS[a] - 8192``, and ``X = 0`` where it is negative.
#. ``u0 = X >> 14`` and ``fx = (X >> 8) mod 64``.
#. Likewise ``Y`` from ``RSIN[a]`` gives ``v0`` and ``fy``.

The clamp replicates the pixels along a centre line, which keeps every
partition inside its own quadrant. u0 and v0 never exceed 125.

Bilinear interpolation
----------------------

With ``p(u, v)`` the pixel at local (u, v):

#. ``h0 = p(u0, v0) (64 - fx) + p(u0 + 1, v0) fx``
#. ``h1 = p(u0, v0 + 1) (64 - fx) + p(u0 + 1, v0 + 1) fx``
#. ``s = h0 (64 - fy) + h1 fy``
#. The sample is ``m = (s + 2048) >> 12``, from 0 to 255.

Stipple median
--------------

The median is circular over the 512 samples of a ring. The output for an
angle is the median (eighth smallest) of the 15 samples from seven angles
before it to seven after it. A partition's local angle 0 adjoins its
neighbour's local angle 0 (q0 with q3, q1 with q2), and its local angle 127
adjoins its neighbour's 127 (q0 with q1, q2 with q3).

Each pass, every partition sends its first seven samples (local 6 down to 0,
the head) to its start neighbour and its last seven (local 127 down to 121,
the tail) to its end neighbour, through the top. Its median stage then
consumes 142 samples in this order: the start neighbour's head, its own 128
samples from local 0 to 127, and the end neighbour's tail. The 15-sample
window advances one sample per cycle and its update is a one-cycle loop.

=========== =============== =============
Quadrant    Start neighbour End neighbour
=========== =============== =============
q0          q3              q1
q1          q2              q0
q2          q1              q3
q3          q0              q2
=========== =============== =============

Knurl notch
-----------

A mold names up to eight knurl harmonic numbers k (1 to 255). The engine
uses the first H of them. Harmonic number 0 means an unused place: its
coefficients are forced to zero in the combiner, so it removes nothing. The
nonzero numbers of a mold must be distinct; a repeated number is subtracted
once for each place it holds.

Phase and tables
~~~~~~~~~~~~~~~~

For local angle a, harmonic k has phase ``p = k (2a + 1) mod 1024`` in units
of ``2 pi / 1024``, so ``k phi = 2 pi p / 1024``. The phase counter starts at
k and steps by 2k each sample. The notch table is

``TC(p) = clamp(round(2048 cos(2 pi p / 1024)), -2047, 2047)``, and
``TS(p) = TC((p - 256) mod 1024)``.

Each value is 12-bit signed. A quarter-wave table of 257 entries holds it
exactly, because the rounding is symmetric.

Local to global signs
~~~~~~~~~~~~~~~~~~~~~

In the mirrored frames the basis changes only in sign. ``cos k theta`` equals
``SC(q, k) cos k phi`` and ``sin k theta`` equals ``SS(q, k) sin k phi``:

======== ================ ================
Quadrant SC(q, k)         SS(q, k)
======== ================ ================
q0       +1               +1
q1       ``(-1)^k``       ``-(-1)^k``
q2       ``(-1)^k``       ``(-1)^k``
q3       +1               -1
======== ================ ================

Projection pass
~~~~~~~~~~~~~~~

For each harmonic place j with number k, a partition accumulates over its
128 median outputs m(a):

``SCOS = SC(q, k) * sum m(a) TC(p)``, ``SSIN = SS(q, k) * sum m(a) TS(p)``

Each full sum fits 27 bits signed. The partition sends each sum rounded to
18 bits, ``PRJ = (S + 256) >>> 9``. The combiner adds the four quadrants'
values, ``A = PRJ0 + PRJ1 + PRJ2 + PRJ3`` (20 bits), and returns the
coefficient ``COF = sat14((A + 32) >>> 6)``, saturated to -8192 to 8191, or
0 where the place's harmonic number is 0. A coefficient is the harmonic's
amplitude in units of 1/16 of a grey level (at most 512 in magnitude).

Subtraction pass
~~~~~~~~~~~~~~~~

The partition turns the global coefficients into its frame,
``C = SC(q, k) COFcos`` and ``D = SS(q, k) COFsin``, and for each median output
forms

``N = sum over places (C TC(p) + D TS(p))``, and the residual
``R = 16 m - ((N + 1024) >>> 11)``, 18 bits signed, in units of 1/16.

Precision
~~~~~~~~~

The partition's rounding to 18 bits adds at most 4 x 0.5 x 2^9 to A, which is
1/32 of a coefficient step, or 1/512 of a grey level per harmonic. The
coefficient step of 1/16 grey level and the 11-bit table leave the residual of
a pure knurl within 1/8 grey level of an exact fit when one place is used.
With five places the errors add, and a few samples reach about 3/16 of a grey
level, still far below one grey level of the limits. Each bit that the
projection sums and coefficients carry beyond this crosses the spine four
times, so the widths are held at 18 and 14. The precision analysis gives the
bounds and the measured figures.

Comparator and runs
-------------------

Reference entry e of ring r holds ``mean`` (bits 7:0), ``lower`` (15:8),
``upper`` (23:16) and ``min_run`` (31:24). Sample a is a defect when

``R - 16 mean > 16 upper``, or ``16 mean - R > 16 lower``.

A run is a maximal sequence of defect samples in one quadrant's 128 local
angles. A partition reports a run when its length is at least ``min_run`` or
it touches local angle 0 or 127, because an edge run may continue in the
neighbour. Only the first K = 8 reportable runs in local order are kept. If
there are more, the ring is saturated for that quadrant.

After the subtraction pass the partition releases its runs in increasing
global angle (q1 and q3 therefore reverse their local order), each as a
global start angle and a length from 1 to 128, followed by one end-of-ring
record that carries the saturation flag.

Run merger
~~~~~~~~~~

For each ring the merger reads the lists of q0, q1, q2 and q3 in that order,
which puts every run in increasing global angle. Two runs of neighbouring
quadrants join when the second starts where the first ends. A run that ends
at 511 joins one that starts at 0, and a ring that is defective all round
gives one run with start 0 and length 512.

A joined run is reported when its total length is at least ``min_run``, and
so is every other run, so ``min_run`` of 0 or 1 reports all. A run dropped by
a partition's saturation takes no part in a join. Run words come in
increasing start angle, except that a run that starts at 0 comes last, after
the wrap join has been decided. A wrap-joined run takes the start of its part
that ends at 511. After the ring's run words come its saturation words, one
for each saturated quadrant in quadrant order. The end word counts a ring as
saturated when any of its quadrants is, and its run count leaves out
saturation words.

Result words
~~~~~~~~~~~~

============ ========== ==================================================
Word         Bits 31:30 Fields
============ ========== ==================================================
Run          00         ring 29:23, start angle 22:14, length 13:4 (1 to
                        512), zero 3:0
Saturation   01         ring 29:23, quadrant 22:21, zero 20:0
End of image 10         zero 29:28, saturated rings 27:20, mold 19:16,
                        run words 15:0 (saturating at 65,535)
============ ========== ==================================================

``res_last`` is high with the end word alone. The end word is sent for every
image, also when the ring window is empty.

Passes and throughput
---------------------

Each ring needs a projection pass P(r) and a subtraction pass S(r). For a
ring window from f to l the sequencer runs P(f), P(f+1), S(f), P(f+2),
S(f+1) and so on to P(l), S(l-1), S(l); for f = l it runs P(f), S(f). A pass
is 142 cycles. Between passes of consecutive rings the combiner has a whole
pass to return the coefficients, and each partition keeps two coefficient
slots, selected by ring parity.

Before the first pass the sequencer reads the mold's harmonic numbers. It
reads ring r's reference entry after S(r-1) has started (the first ring's as
the passes begin) and before S(r) starts, and holds it on ``ref_entry`` for
the pass; an APB write to the entry takes effect in the image only if it
lands before that read.

The coefficient loop is a fixed pipeline: the partition's accumulator, its
output register, the top's input register, the four-way sum, the scale and
round stage and the partition's input register. An assertion checks that the
coefficients reach every partition within 8 cycles of the last projection
sample.

A subtraction pass starts only when the result queue (40 words) has room for
4 (K + 1) = 36 words beyond the room reserved by passes still in flight, and
37 for the last ring, which adds the end word. Result back-pressure therefore
delays passes and never loses a record. The reservation of a ring is
released when the merger has written that ring.

The full window takes 252 passes of 142 cycles, 35,784 cycles, plus about 100
cycles of reads and pipeline fill. An image must finish within 40,000 cycles
of its last pixel, counted from the handshake of its last pixel word to the
handshake of its end word with ``res_ready`` held high.

Reference store
---------------

The store holds a 32-bit entry for each of 16 molds by 128 rings in two
512 x 64 banks. Entry (m, r) has index ``e = 128 m + r``. It lies in bank
``m / 8``, word ``(e / 2) mod 512``, half ``e mod 2`` (half 0 in bits 31:0).
The banks' bit masks are driven by 32-bit halves, so writing one entry leaves
the other entry of its word unchanged.

Entries of ring 0 and ring 127 are not inspected. Ring 0's bytes hold the
mold's harmonic numbers 1 to 4 (byte 0 first) and ring 127's bytes hold
numbers 5 to 8.

The engine's reads have priority over APB. An APB access waits with
``apb_ready`` low until the bank is free. An APB write to an entry that the
running image uses may take effect before or after the engine's read, and
the order is free.

Reference-invalid status
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` sets the reference-invalid status, and so does every BIST run,
because March C- overwrites the store. While it is set ``pix_ready`` stays
low. You must load the store and then clear the status by writing 1 to
``STATUS.ref_invalid``, after every core reset and after every BIST run.

Core reset and the store contents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset leaves the reference banks as they are, with one exception.
``rst_n`` asserts asynchronously, so when it falls within the setup or hold
time of a ``clk`` edge, each register that drives the bank pins (enables,
address, data and half mask) can load its old or its new value at that edge.
The enables are cleared synchronously at the next edge, so each bank then
performs that one operation and no other. It can be a write only while an APB store
write is in flight in the core, from the register file's request to the
store until the store answers it.

That write changes at most one word in each reference bank. Because the
address and half-mask registers can be caught between two values as well,
the word need not be the one that holds the entry being written, and both
entries of the word can change. A store write whose enables were loaded at an
earlier edge completes whole, because the enables are cleared at a clock edge
and not between edges. A read, by the engine or over APB, never changes a
word. During BIST the reset clears the banks' BIST pins at once, which can
corrupt the word that March C- is writing, but the store then holds test
patterns anyway.

Any entry of the store can therefore be wrong after a core reset. You must
reload every entry that later images use before you clear
``STATUS.ref_invalid``, as the rule above already requires. The reset sets the
status itself, so ``pix_ready`` stays low until you have done so.

Clocks, resets and modes
------------------------

============== ========= ======================================= ==========
Clock          Period    Clocks                                  Level
============== ========= ======================================= ==========
``clk``        8 ns      engine, partitions, banks, registers    both
``apb_clk``    20 ns     APB handshake only                      top
``tap_tck``    50 ns     TAP controller and its data registers   top
============== ========= ======================================= ==========

The three clocks are asynchronous to each other. The APB domain keeps only
the bus handshake. The register file and the store live in the core domain
behind a request and acknowledge crossing, whose holding registers have no
reset.

Resets
~~~~~~

============== =========== ================================================
Reset          Min. length What a reset of this domain alone does
============== =========== ================================================
``rst_n``      8 ``clk``   Clears the engine, the queues, the registers and
                           BIST state, sets reference-invalid, drops
                           ``pix_ready`` and ``res_valid``. APB accesses
                           during and around the reset end as the
                           interface gives (section APB). Bank contents are
                           kept, except for the reference store words
                           that a store write in flight can change.
``apb_rst_n``  4           Clears the APB handshake. An access cut after its
               ``apb_clk`` setup phase may still complete in the core or
                           not, never partly. No transfer starts until the
                           reset has ended.
``tap_trst_n`` 2           Puts the TAP in Test-Logic-Reset with IDCODE
               ``tap_tck`` selected and test mode off. A BIST start cut by
                           the reset may start BIST or not.
============== =========== ================================================

``rst_n`` and ``apb_rst_n`` assert asynchronously and are released through
``bie_reset_sync`` in their own domain. ``tap_trst_n`` resets the TAP
controller, its instruction register and test mode directly, with no release
synchronizer, so that the controller follows TMS from the first rising edge
of ``tap_tck`` after release, as IEEE 1149.1 requires. TMS must be high at
release.

The core-side receiver of each crossing from APB or TAP is cleared
asynchronously by ``rst_n`` alone. A reset of the sending domain reaches it
as a level synchronized into ``clk``, which clears it synchronously. A reset
in another domain therefore never changes a core register or bank input
inside its hold window, and never creates a phantom transfer.

No port accepts a transfer while the logic behind it is in reset.

Modes
~~~~~

=========== ====== ========= ========= ========================================
Mode        clk    apb_clk   tap_tck   Held by case analysis
=========== ====== ========= ========= ========================================
func        8 ns   20 ns     50 ns     ``scan_en`` 0, test mode 0
shift       40 ns  40 ns     50 ns     test mode 1, resets 1, ``scan_en`` timed
capture     8 ns   20 ns     50 ns     ``scan_en`` 0, test mode 1, resets 1
bist        8 ns   20 ns     50 ns     ``scan_en`` 0, test mode 0, BIST enable 1
=========== ====== ========= ========= ========================================

Test mode comes from the TAP's SCAN_MODE instruction. In test mode each
``bie_reset_sync`` passes its reset input straight through, so the tester
controls the resets.

Memory BIST
-----------

BIST runs March C- on all 18 banks at once, with a solid and then a
checkerboard background: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0), where 0 is the background and 1 its complement. The
solid background is all zeros. The checkerboard background is
``0x5555...5`` at even addresses and ``0xAAAA...A`` at odd ones.

The top's controller broadcasts each operation. Each partition's collar
drives its banks' BIST ports, compares every read with the expected word and
keeps a sticky fail bit per bank. Every bank port stays idle for one cycle
before and after ``A_BIST_EN`` changes; an assertion checks this rule.

BIST is started and read through the TAP. A start waits until the engine is
idle, which it is once the image's end word has entered the result queue,
also while ``res_ready`` holds it there. While a start waits,
``STATUS.bist_active`` reads 0, ``STATUS.ref_invalid`` keeps its value and
store accesses are answered normally. When the run starts, BIST holds
``pix_ready`` low while it runs, sets reference-invalid, and makes any APB
access to the store end with ``apb_slverr``. Fail bit i
belongs to bank i of the partition ``i / 4`` (q0 first) for i from 0 to 15,
and to reference bank ``i - 16`` for 16 and 17.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0101`` and resets to IDCODE.

=========== ====== ========== =============================================
Instruction Code   DR length  Use
=========== ====== ========== =============================================
IDCODE      0001   32         ``0x1B1E0001``
BIST        0100   20         Capture: fail bits 17:0, running 18, done 19.
                              Update with bit 0 set starts BIST.
SCAN_MODE   0101   1          Capture reads test mode; Update sets it to
                              the shifted bit.
BYPASS      1111   1          All other codes select BYPASS too.
=========== ====== ========== =============================================

Scan
----

Scan replaces every flip-flop except those of the TAP. Eight chains run from
``scan_in[i]`` through one segment in each of SW, NW, NE and SE, then a
segment of the top, to ``scan_out[i]``. Each level splits its flops into
eight segments of equal length, ordered by placement. A partition ends each
segment with a lockup latch. A top segment takes its ``apb_clk`` flops first,
with a lockup latch where the clock changes, and ends on a flop beside the
south scan ports. No chain ends on a synchronizer's first stage. Clock gates
take ``scan_en`` as their test enable.

The scan ports stand in the RTL of both levels, with the outputs tied low
until the flow stitches the chains.

Floorplan
---------

The outline is fixed at RTL freeze from the measured cell area so that
cells and banks fill 63% of each partition's core and 62% of the spine. The
die is a 4:3 rectangle with the partitions two by two about a vertical spine,
plain channels of at most 25 um between them, and a margin of about 20 um at
the die edges for pins and trunks.

================ ============== ===========================================
Item             Orientation    Pin edge
================ ============== ===========================================
``u_quad_sw``    R0             east, toward the spine
``u_quad_nw``    MX             east
``u_quad_se``    MY             west
``u_quad_ne``    R180           west
================ ============== ===========================================

Inside a partition (SW, R0) the four banks form a column along the west edge
as two facing pairs, the lower bank of each pair mirrored, so that the pin
channel of a pair serves both banks with their capture registers, byte
selects and BIST compare. The logic lies between the bank column and the
pins. A partition routes signals on Metal1 to Metal5 and carries its grid on
Metal5 straps across the banks' Metal4 supply pins and on TopMetal1, which
holds its supply pins.

The two reference banks stand, rotated, against the north and south edges of
the spine. The APB registers, TAP and BIST controller lie beside the south
bank near their pins, and the sequencer, combiner, pixel writer and merger
take the band between the banks, where the partitions' pins meet. The pixel
pins spread along the west margin at the mouth of the channel between NW and
SW, and the result pins along the east margin at the channel between NE and
SE. APB, TAP and scan pins lie on the south edge. The top routes signals up
to TopMetal1 and straps its supply on TopMetal2, fed from six taps per rail,
three on each of the north and south edges.

The clock enters at the south edge of the spine, runs on a trunk to the die
centre and branches to the four partitions' clock pins and the spine's tree.
Insertion delay must stay at most 5.1 ns and skew at most 0.8 ns at every
flop and bank, in every mode.

Budgets
-------

=================== ======================================================
Budget              Plan
=================== ======================================================
Bank read           8 ns less 6.5 ns access, 5% OCV, 250 ps uncertainty
                    and setup leaves about 0.5 ns of wire, so each bank's
                    data goes straight into capture registers at its pins.
Bank hold           1.05 to 1.16 ns at the slow corner, rising with clock
                    slew, so the bank clock slew is capped and the bank
                    clock may lead its drivers by up to 0.3 ns.
Coefficient loop    6 to 7 of 8 cycles.
Throughput          about 35,900 of 40,000 cycles.
IR drop             2% in all at 1.25 times the larger of the workload and
                    BIST power, 1.0% at the top and 0.6% in a partition.
Hold buffers        under 2% of standard-cell area.
Scan                chain lengths within 1%, scan nets under 5% of routed
                    wirelength.
=================== ======================================================
