Precision analysis
==================

The knurl notch works in exact integer arithmetic from the median output to
the residual. Each partition accumulates its projection sums at full width and
sends them rounded to 18 bits. The combiner adds the four quadrants and returns
14-bit coefficients, which the partitions use to subtract the knurl. Only the
two roundings at the spine and the rounding of the residual add error, besides
the 12-bit tables. The widths are kept this narrow because every projection
and coefficient bit crosses the spine four times, once per partition.

Scale of the coefficients
-------------------------

The table holds ``2048 cos``, and a ring has 512 samples, so the table sum
over the ring of a cosine of amplitude c grey levels is
``2048 * 256 * c = 2^19 c``. The projection drops 9 bits and the coefficient
another 6, which leaves ``COF = 16 c``. A coefficient therefore carries 4
fractional bits, and 14 bits signed span plus or minus 512 grey levels.

Because the tables are exactly quarter-wave symmetric, ``SC(q, k) TC(p)`` of a
local phase equals the table value of the global phase, and the same holds for
the sine. The four-way sum is therefore the table sum over the 512 global
samples, with the per-partition rounding in between. You can compute expected
coefficients in the global frame when you check the engine.

Widths
------

The largest magnitudes follow from 8-bit samples, 12-bit table values and
H up to 6.

=================== ====================================== ===============
Quantity            Largest magnitude                      Width (signed)
=================== ====================================== ===============
Partition sum S     128 x 255 x 2,047 = 66,814,080         27 bits
Projection PRJ      130,496                                18 bits
Combined sum A      4 x 130,496 = 521,984                  20 bits
Coefficient COF     8,156                                  14 bits
Subtraction sum N   6 x 2 x 8,192 x 2,047 = 201,228,288    29 bits
Residual R          4,080 + 98,256 = 102,336               18 bits
=================== ====================================== ===============

The partition sum reaches its bound for harmonic number 0, whose phase is 0
at every sample, with a quadrant of grey level 255. The combiner discards such
a place, but the partition accumulator must still hold the sum without
wrapping. Each width in the table follows from the one above it, so the
saturation of the coefficient is never taken when all four partitions are in
range. No 8-bit image comes near it either. The largest coefficient that any
ring can produce is 2,885 (about 180 grey levels), at harmonic 128, where
every table phase is an odd multiple of 45 degrees. Note that N is not a port,
but the partition must carry its full width before the 11-bit shift.

Error bounds
------------

Every rounding is ``floor(x + 0.5)``, so each adds at most half a unit of its
result.

================================== ========================================
Step                               Error
================================== ========================================
PRJ, per partition                 1/2 unit of PRJ, 1/128 coefficient step
A, four partitions                 1/32 coefficient step
COF                                1/2 coefficient step (1/32 grey level)
COF against the table sum          17/32 coefficient step
Table value TC or TS               1/2 of 2,048
R                                  1/2 unit (1/32 grey level)
================================== ========================================

The table error moves a coefficient away from the exact projection by the sum
of each sample times its table error, divided by 2^15. For a ring of constant
grey level these errors cancel, and a flat image leaves a residual of exactly
16 times its grey level on every ring for every H. Over all 8-bit rings the
term is at most 0.60 coefficient step (harmonic 200). On the knurled rings
measured below, a coefficient stays within 0.59 step of the exact projection,
rounding included. In the subtraction, the table error adds at most
``(|C| + |D|) / 4096`` per place, which is 0.7 units for knurls whose
amplitudes sum to 126 grey levels.

Let f be the ring with its knurl removed in exact arithmetic, that is the
integer samples less their least-squares fit on the mold's harmonics. The notch
error ``e = R - 16 f`` is then bounded by

``|e| <= 1/2 + sqrt(2) H (17/32 + d) + 0.7``

in units of 1/16 grey level, where d is the table term of a coefficient. With
d = 0.2, an allowance well above what the knurls show, this is about ``1.2 + 1.03 H``, which is 6.4 units (0.40 grey level)
for H = 5. If you treat the roundings as uniform and independent, the RMS error
is ``sqrt((H + 1) / 12)``, or 0.71 units for H = 5.

The coefficient rounding dominates, and its step of 1/16 grey level sets the
worst case. The notch error stays within 1/8 grey level (2 units) in every
measured sample for H = 1. At H = 5 it does so in 99.56% of the samples, and
the worst sample measured is 2.94 units, or 0.18 grey level.

Measured figures
----------------

The figures below come from the model's self-check (``model/run_check.sh``),
which prints them as ``FIGURE knurl_h<H>_a100`` lines. For each H it builds
300 rings of 512 samples. Each ring has H distinct harmonic numbers drawn from
1 to 255 with random phases, and amplitudes drawn up to 100 grey levels and
scaled so that their sum stays within 126. The mean is 128, the samples are
rounded to 8 bits and go to the notch in place of the median output. The
exact fit is computed in double precision from the same integer samples. The
random sequence has a fixed seed, so a rerun gives the same figures.

=== ============= ============= ========= ========= ============ ===========
H   COF against   COF against   Notch     Notch     Samples      Residual
    table sum     exact         error     error     over 2 units (1/16 grey)
    (step)        (step)        (1/16)    RMS
=== ============= ============= ========= ========= ============ ===========
1   0.531         0.579         1.74      0.43      0            10
2   0.526         0.554         2.10      0.53      under 0.01%  10
3   0.517         0.579         2.31      0.61      0.02%        11
4   0.527         0.581         2.63      0.67      0.17%        10
5   0.525         0.584         2.94      0.73      0.44%        11
6   0.517         0.555         3.35      0.78      0.88%        11
=== ============= ============= ========= ========= ============ ===========

The residual column is the largest ``|R - 16 x 128|``, which adds the 8-bit
rounding of the samples (up to 8 units) to the notch error. The self-check
fails if a coefficient leaves the 17/32 step bound, if the notch error exceeds
``1.25 + 1.05 H`` units, or if its RMS exceeds 1.1 times
``sqrt((H + 1) / 12)``.

The sampler and the median add more than the notch on a real image. A
knurled image with harmonics 2 to 6 of 8 to 20 grey levels leaves a residual
of up to 22 units (1.4 grey levels) over rings 40 to 126, almost all of it
from the bilinear interpolation and the 15-sample median.

Setting limits
--------------

The notch adds at most a fifth of a grey level at H = 5, which is small
against limits of one grey level or more. When you set a ring's lower and
upper limits, allow for the interpolation and the median first. On the inner
rings, where a ring has few pixels, a knurl cannot be resolved, and the limits
must be wide enough to pass it.
