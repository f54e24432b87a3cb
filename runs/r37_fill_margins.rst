r37: the ECO's margins for the block's fill
===========================================

What was run
------------

Both parts were built from the RTL in the working build folder with the
ECO's new margins (commit 072fa14, the same flow as 2d6483f), and on each
final layout the block's metal fill was drawn (``scripts/metal_fill.py``),
checked window by window (``scripts/check_windows.py``), placed in a
scratch copy with the kit's filler run after it on the metal layers
(``--no-activ``), and timed by ``scripts/fill_timing.sh`` both ways. The
grade took two rounds.

Round one used the losses measured on release 1.3's layouts (run r36) as
the ECO's setup targets (125 MHz partition 0.19 ns, top 0.39 ns; grade
0.38 and 0.20 ns) and hold targets raised by the largest hold loss under
0.2 ns (0.023 and 0.015 ns; grade 0.027 and 0.017 ns). The 125 MHz part
then kept every slack non-negative with the fill. In the grade the
partition's repair reached +0.379 ns without the fill, but the fill took
0.498 ns on its repaired sampler address path, from ``quad_pin[0]`` to
``u_sampler.bank_addr[4]``, leaving it at -0.119 ns. The path report with
the fill::

     1    0.133    1.766    1.565    7.380 ^ _24297_/Y (sg13g2_a22oi_1)
     1    0.130    0.828    0.978    8.394 ^ load_slew5144/X (sg13g2_buf_1)
                                    -0.119   slack (VIOLATED)

Two weak cells drive 0.12 pF each at slews of 1.6 and 0.74 ns, so the
fill's capacitance on those two nets costs most of the loss. Round two set
the grade partition's setup target to the loss measured there, 0.50 ns,
and the top's to 0.29 ns; the repair then reached +0.399 ns and the fill
took 0.194 ns of the partition's setup.

In round two the grade's copy took its TopMetal1 and TopMetal2 fill from
round one's copy, less the 126 TopMetal1 squares within 3 µm of the new
layout's TopMetal1, to save the filler's run; the release runs draw it
anew.

Results
-------

================================ ============ ============ ================ ================
Figure                           rosario_quad rosario_bie  rosario_quad_133 rosario_bie_133
================================ ============ ============ ================ ================
ECO setup target                 0.19 ns      0.39 ns      0.50 ns          0.29 ns
ECO hold target                  0.022 ns     0.014 ns     0.026 ns         0.016 ns
Setup, flow's final              +0.556 ns    +0.646 ns    +0.399 ns        +0.446 ns
Setup with fill, by level        +0.528 ns    +0.451 ns    +0.350 ns        +0.393 ns
Hold with fill, worse way        +0.071 ns    +0.075 ns    +0.095 ns        +0.034 ns
Hold cells (``check-routed``)    0.73%        0.83%        0.91%            1.76%
================================ ============ ============ ================ ================

Every 800 µm window over the block passes on Metal1 to Metal5, the lowest
on Metal3: 26.22% (125 MHz) and 25.75% (grade). Flat with the fill: setup +0.520 ns and hold +0.075 ns (125 MHz), setup
+0.350 ns and hold +0.034 ns (grade), every mode at both corners. Against
release 1.3 (r33), the setup without fill rose at the 125 MHz top (+0.299
to +0.646 ns) and in the grade (+0.221 and +0.300 to +0.399 and +0.446 ns),
since the repair now works to the margin, and the hold cells rose from
0.68, 0.81, 0.80 and 1.67%. The grade top's hold cells stand 0.24 points
under the 2% limit.

Largest losses on these layouts: setup 0.187 and 0.369 ns (125 MHz
partition and top), 0.194 and 0.119 ns (grade); hold at an endpoint under
0.2 ns 0.023 and 0.013 ns, 0.027 and 0.016 ns, each within its target
except the 125 MHz partition's ``u_notch.stage1_data[0]`` scan input,
+0.194 ns without the fill, which the repair does not pad and which keeps
+0.171 ns with it.

Not run
-------

The sign-off command was not run on these layouts; the record run r38
builds the same sources from clean checkouts. The kit's density deck and
fill rules were run on these copies separately (see r38's record for the
figures of the release layouts).
