r25: trial timing of the 1.0 layouts at 7.5 ns
===============================================

What was run
------------

The 125 MHz part's final databases and extracted wires (run r23's layouts,
rebuilt in this session from the sources of the commit that adds the grade to
the flow; their GDS matched run r24's apart from the dates in the file header)
were timed at the 133 MHz grade's core period of 7.5 ns, with every other
constraint as in 1.0:

- ``make trial-timing GRADE=133``: one session for each level, mode (func,
  shift, capture, bist) and corner (slow, fast), by ``scripts/level_timing.tcl``,
  and the same sixteen for the flat design by ``scripts/flat_timing.tcl``. Both
  print the worst setup and hold path of each class of paths
  (``scripts/path_classes.tcl``) and the number of endpoints below 0 and below
  +0.1 ns of setup slack.
- Sign-off's timing, ``signoff run signoff/rosario_quad_133.toml --only
  slack,clocks -D build=build`` and the same for ``rosario_bie_133``, on the same
  layouts. These are partial runs, not a sign-off.

Timing is at the slow corner with 5% OCV and 250 ps of setup uncertainty
unless a row says fast.

Results by level
----------------

============= ======= ======== ======= ============ ==============
Level         Mode    Setup    Hold    Ends below 0 Ends below +0.1
============= ======= ======== ======= ============ ==============
rosario_quad  func    -0.052   +0.132  65           256
rosario_quad  capture -0.052   +0.132  65           256
rosario_quad  bist    -0.052   +0.132  65           256
rosario_quad  shift   +15.135  +0.132  0            0
rosario_quad  fast    +2.383   +0.029  0            0
rosario_bie   func    -0.009   +0.195  2            21
rosario_bie   capture -0.009   +0.195  2            21
rosario_bie   bist    -0.009   +0.195  2            21
rosario_bie   shift   +4.131   +0.195  0            0
rosario_bie   fast    +2.128   +0.051  0            0
============= ======= ======== ======= ============ ==============

The fast rows are the worst of the four modes at the fast corner. Sign-off's
partial runs agreed: the partition missed setup by 0.0446 ns at 62 of 6,788
endpoints in func, capture and bist, all from a bank's A_DOUT to
``bank_captured``; the top missed by 0.0019 ns at one endpoint,
``u_refstore.u_bank0.u_macro/A_DOUT[1]`` to ``bank0_capture[1]``, and its
``min_period`` item failed by 0.0522 ns on the partition's clock pins, which is
the partition's own bank read seen through its timing view. Hold and every
clock check passed.

Results by class, func mode
---------------------------

Worst setup and hold slack in ns of each class, at the slow corner, with the
endpoints below 0 and below +0.1 ns:

==================== ============= =============== ======= ====== ====== ======
Class                Level         Setup at 7.5 ns Hold    < 0    < +0.1 Worst path
==================== ============= =============== ======= ====== ====== ======
bank read            rosario_quad  -0.052          +6.058  65     256    ``u_bank2`` A_DOUT[62] to ``bank_captured[190]``
bank inputs          rosario_quad  +2.981          +0.415  0      0      to ``u_bank1`` A_BIST_DIN[1]
behind the capture   rosario_quad  +2.642          +0.501  0      0      ``bank_captured[0]`` to ``u_bist_collar.fail[0]``
coefficient loop     rosario_quad  +0.620          +0.352  0      0      ``table_cos[1]`` to ``product_cos[24]``, place 2
median               rosario_quad  +0.584          +0.344  0      0      ``median_angle[2]`` to ``table_cos[10]``, place 0
input ports          rosario_quad  +0.720          +0.132  0      0      ``rst_n`` to ``seq_ring_pin[0]`` RESET_B
output ports         rosario_quad  +1.980          +0.353  0      0      ``edg_out_tail``
recovery, removal    rosario_quad  +0.720          +0.520  0      0      ``rst_n`` to ``seq_ring_pin[0]``
clock gates          rosario_quad  +4.494          +1.016  0      0      to ``u_reference_gate`` GATE
reference bank read  rosario_bie   -0.009          +5.865  2      21     ``u_bank0`` A_DOUT[1] to ``bank0_capture[1]``
bank inputs          rosario_bie   +1.692          +0.321  0      0      ``bank_wmask[1]`` to ``u_bank1`` A_BM[63]
behind the capture   rosario_bie   +0.922          +0.371  0      0      ``bank1_capture[32]`` to ``response_data[0]``
input ports          rosario_bie   +0.410          +0.300  0      0      ``scan_in[3]`` to ``u_quad_sw/scan_in[3]``
output ports         rosario_bie   +1.275          +0.591  0      0      ``pix_ready``
apb_clk to clk       rosario_bie   +6.023          \-      0      0      APB reset synchronizer
clk to apb_clk       rosario_bie   +3.644          \-      0      0      ``u_quad_se/scan_out[0]`` to ``hold_wdata[4]``
tap_tck to clk       rosario_bie   +6.840          \-      0      0      ``start_request`` to its synchronizer
clk to tap_tck       rosario_bie   +6.748          \-      0      0      ``bist_request`` to its synchronizer
recovery, removal    rosario_bie   +1.340          +0.853  0      0      core reset synchronizer to ``u_merger``
clock gates          rosario_bie   +0.418          +1.239  0      0      ``res_ready`` to ``g_entry[2].u_gate`` GATE
==================== ============= =============== ======= ====== ====== ======

The crossings have no hold check, since they are false paths for hold.

Flat
----

Flat, in func, capture and bist at the slow corner: setup -0.052 ns, hold
+0.187 ns, 262 endpoints below 0 and 1,045 below +0.1, of which 260 and 1,024 are
partition bank reads and 2 and 21 reference bank reads. No other class came
within +0.41 ns. Shift: +4.131 ns. Fast corner: setup +2.153, hold +0.051 ns.
Insertion 3.680 ns and skew 0.459 ns at the slow corner (1.534 and 0.155 at the
fast one), with the 18 banks' clock pins between 3.093 and 3.211 ns among flops
from 3.046 to 3.505 ns.

What it decided
---------------

- Only bank reads fall below +0.1 ns. Every other class keeps at least
  +0.41 ns at 7.5 ns, so the grade needs no change outside the read paths.
- The partition's worst read launches at 1.992 ns, takes 6.769 ns to A_DOUT[62]
  and 0.134 ns through a repair buffer (``rebuffer801``, ``sg13g2_buf_1``) on a
  5 fF net. The banks share a leaf buffer that the tree's twelfth level
  (``clkbuf_11_1__f_clk``, 0.249 ns) feeds. The top's worst read has a
  ``sg13g2_buf_1`` of 0.207 ns on a 25 fF net, and its bank clock passes 21
  levels.
- The paths behind the capture registers keep +2.642 ns (partition) and
  +0.922 ns (top), so a later capture clock would have room; it is not needed,
  since the direct data wire and an earlier bank clock close the reads, and it is
  not used.
- Flat skew can take the earlier bank clocks: moving the partitions' banks
  0.25 ns earlier puts the earliest sink near 2.84 ns, for about 0.66 ns of skew
  against the 0.8 ns limit.

Fixes put into the first grade layout: each bank data output net kept as the
load repair at placement leaves it (no setup repair buffer on it), and each
bank's leaf clock buffer fed one level higher in the tree, at both levels.
