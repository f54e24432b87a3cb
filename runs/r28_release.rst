r28: release 1.1, both parts from one clean checkout
====================================================

What was run
------------

Two fresh clones of commit 45de07e, each with an empty build folder, ran side
by side on 15 cores:

- ``make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release``, the 125 MHz
  part;
- ``make signoff GRADE=133 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release``, the
  133 MHz grade.

Each built both levels from the RTL, ran the whole sign-off of both levels
with the release bars, and then every check of the project's own in the
Makefile's order. The grade's rows of ``runs/signoff.csv`` were written by
run r26 with ``--record``; the record check of these runs compares with
them, and with run r23's rows for the 125 MHz part.

Sign-off
--------

Both runs ended with exit 0 and ``signoff: every level and check passed``
(6,107 s for the 125 MHz part and 6,210 s for the grade, side by side)::

    SIGNOFF PASS rosario_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS rosario_quad_133: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rosario_bie_133: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every report carries the release mark and lists no check left unrun. The
record check passed at all four levels (22 items each), against run r23's
rows for the 125 MHz part and run r26's for the grade. The lock check is not
applicable in a clone without the locked copy beside it; in the working
checkout at the same commit, ``signoff lock`` passed (15 locked files, no
pending row).

================================ ============ ============ ================ ================
Figure (sign-off)                rosario_quad rosario_bie  rosario_quad_133 rosario_bie_133
================================ ============ ============ ================ ================
Setup slack, slow corner, OCV    +0.455 ns    +0.498 ns    +0.281 ns        +0.362 ns
Hold slack, fast corner          +0.029 ns    +0.053 ns    +0.037 ns        +0.015 ns
Power (workload)                 46.53 mW     222.83 mW    49.67 mW         237.48 mW
Static IR drop                   0.023%       0.526%       0.024%           0.561%
Cell area                        443,378 µm²  422,848 µm²  448,645 µm²      431,822 µm²
Image cycles (bench)             35,902       35,902       35,902           35,902
================================ ============ ============ ================ ================

Checks of the project's own
---------------------------

Every step of the Makefile's list passed in both runs.

================================ ======================== ========================
Check                            125 MHz part             133 MHz grade
================================ ======================== ========================
Layouts against release 1.0      both GDS equal, dates    not run (the grade has
                                 aside                    layouts of its own)
Floorplan, clock trees, flow,    passed                   passed
routed layout
Hold cells                       0.77%, 0.47%             0.51%, 0.33%
Scan wire                        4.67%, 4.23%             4.44%, 4.06%
Chain spread                     0.24%                    0.24%
Channels                         24.96 and 22.68 µm       24.96 and 22.68 µm
Equivalence of both final        proved                   proved
netlists
Scan shift, 8 chains             0 failures               0 failures
Gate-level BIST from the TAP     8 runs; done 10,331      8 runs; done 10,354
                                 cycles after the start;  cycles after the start;
                                 7 faulty inputs fail     7 faulty inputs fail
Four-state reset, RTL and        passed                   passed
netlists
Flat timing, 4 modes             setup +0.448 ns, hold    setup +0.282 ns, hold
                                 +0.051 ns (fast);        +0.015 ns (fast);
                                 insertion 3.680 ns,      insertion 3.561 ns,
                                 skew 0.459 ns            skew 0.607 ns
IR drop summed                   0.710%                   0.753%
Hand-off                         27 files                 27 files
================================ ======================== ========================

The grade's GDS are recorded in ``runs/release_1.1_grade_layouts.txt``
(``scripts/layout_digest.py``), and the working checkout's build below
built the same two, digest for digest.

CI
--

CI ran ``.ci/run`` on commit 45de07e, the same sources, and passed in
2,368 s. Its log is not kept in the repository. After the release, a
fresh clone of commit d48b866 (45de07e's sources, with documents, run
records and ``scripts/read_paths_table.py`` added) ran ``.ci/run`` with an
environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, and a home that does not exist, alone on 15 cores. It ended
with exit 0 in 1,514 s: ``ci: 3 lanes and 25 layout steps passed``, the
layout lane in 413 s. CI builds and checks the 125 MHz part only.

Worst bank reads before and after
---------------------------------

In the working checkout at commit 45de07e, with a build folder of its own,
``make trial-timing GRADE=133`` timed the 125 MHz
part's final layouts (rebuilt from the same sources, equal to release 1.0's)
at 7.5 ns, and ``make level-timing GRADE=133`` timed the grade's final
layouts, each on its extracted wires at the slow corner with 5% OCV. The
trial repeated run r25's figures exactly. The tables below list the ten
worst bank read paths of each level in func mode (capture and bist give the
same ten); they were drawn from the sessions' setup reports
(``bank_read_setup.txt`` of each level) by ``scripts/read_paths_table.py``.
Times are in ns: the launch clock's arrival at the bank's ``A_CLK``, the
bank's clock-to-output delay, the cells between ``A_DOUT`` and the capture
register's D pin, and the capture clock's arrival at that register, one
period later.

Partition, 1.0 layout at 7.5 ns (before)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

== ============================== ============================== ============ =============== ================= ============= ======
#  From                           To                             Launch clock Clock to output Cells on the wire Capture clock Slack
== ============================== ============================== ============ =============== ================= ============= ======
1  ``u_bank2.u_macro/A_DOUT[62]`` ``bank_captured[190]$_DFF_P_`` 1.992        6.769           sg13g2_buf_1      1.847         -0.052
2  ``u_bank2.u_macro/A_DOUT[59]`` ``bank_captured[187]$_DFF_P_`` 1.992        6.764           sg13g2_buf_1      1.845         -0.036
3  ``u_bank3.u_macro/A_DOUT[47]`` ``bank_captured[239]$_DFF_P_`` 1.993        6.767           sg13g2_buf_1      1.854         -0.033
4  ``u_bank3.u_macro/A_DOUT[3]``  ``bank_captured[195]$_DFF_P_`` 1.993        6.766           sg13g2_buf_1      1.761         -0.031
5  ``u_bank3.u_macro/A_DOUT[4]``  ``bank_captured[196]$_DFF_P_`` 1.993        6.765           sg13g2_buf_1      1.762         -0.031
6  ``u_bank3.u_macro/A_DOUT[6]``  ``bank_captured[198]$_DFF_P_`` 1.993        6.764           sg13g2_buf_1      1.762         -0.031
7  ``u_bank3.u_macro/A_DOUT[0]``  ``bank_captured[192]$_DFF_P_`` 1.993        6.765           sg13g2_buf_1      1.761         -0.030
8  ``u_bank3.u_macro/A_DOUT[31]`` ``bank_captured[223]$_DFF_P_`` 1.993        6.765           sg13g2_buf_1      1.788         -0.030
9  ``u_bank3.u_macro/A_DOUT[1]``  ``bank_captured[193]$_DFF_P_`` 1.993        6.766           sg13g2_buf_1      1.761         -0.028
10 ``u_bank3.u_macro/A_DOUT[2]``  ``bank_captured[194]$_DFF_P_`` 1.993        6.765           sg13g2_buf_1      1.761         -0.027
== ============================== ============================== ============ =============== ================= ============= ======

Partition, grade layout (after)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

== ============================== ============================== ============ =============== ================= ============= ======
#  From                           To                             Launch clock Clock to output Cells on the wire Capture clock Slack
== ============================== ============================== ============ =============== ================= ============= ======
1  ``u_bank3.u_macro/A_DOUT[61]`` ``bank_captured[253]$_DFF_P_`` 1.702        6.803           none              1.805         +0.282
2  ``u_bank2.u_macro/A_DOUT[63]`` ``bank_captured[191]$_DFF_P_`` 1.701        6.793           none              1.795         +0.283
3  ``u_bank3.u_macro/A_DOUT[59]`` ``bank_captured[251]$_DFF_P_`` 1.702        6.796           none              1.800         +0.285
4  ``u_bank3.u_macro/A_DOUT[58]`` ``bank_captured[250]$_DFF_P_`` 1.702        6.800           none              1.804         +0.286
5  ``u_bank2.u_macro/A_DOUT[62]`` ``bank_captured[190]$_DFF_P_`` 1.701        6.789           none              1.795         +0.288
6  ``u_bank3.u_macro/A_DOUT[57]`` ``bank_captured[249]$_DFF_P_`` 1.702        6.793           none              1.800         +0.289
7  ``u_bank3.u_macro/A_DOUT[54]`` ``bank_captured[246]$_DFF_P_`` 1.702        6.793           none              1.800         +0.289
8  ``u_bank3.u_macro/A_DOUT[56]`` ``bank_captured[248]$_DFF_P_`` 1.702        6.791           none              1.800         +0.291
9  ``u_bank3.u_macro/A_DOUT[55]`` ``bank_captured[247]$_DFF_P_`` 1.702        6.790           none              1.800         +0.292
10 ``u_bank2.u_macro/A_DOUT[60]`` ``bank_captured[188]$_DFF_P_`` 1.701        6.784           none              1.795         +0.294
== ============================== ============================== ============ =============== ================= ============= ======

Top, 1.0 layout at 7.5 ns (before)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

== ========================================= ======================================== ============ =============== ================= ============= ======
#  From                                      To                                       Launch clock Clock to output Cells on the wire Capture clock Slack
== ========================================= ======================================== ============ =============== ================= ============= ======
1  ``u_refstore.u_bank0.u_macro/A_DOUT[1]``  ``u_refstore.bank0_capture[1]$_DFF_P_``  3.269        6.763           sg13g2_buf_1      3.175         -0.009
2  ``u_refstore.u_bank0.u_macro/A_DOUT[0]``  ``u_refstore.bank0_capture[0]$_DFF_P_``  3.269        6.763           sg13g2_buf_1      3.175         -0.008
3  ``u_refstore.u_bank0.u_macro/A_DOUT[14]`` ``u_refstore.bank0_capture[14]$_DFF_P_`` 3.269        6.764           sg13g2_buf_1      3.173         +0.019
4  ``u_refstore.u_bank0.u_macro/A_DOUT[2]``  ``u_refstore.bank0_capture[2]$_DFF_P_``  3.269        6.763           sg13g2_buf_1      3.173         +0.038
5  ``u_refstore.u_bank0.u_macro/A_DOUT[5]``  ``u_refstore.bank0_capture[5]$_DFF_P_``  3.269        6.764           sg13g2_buf_1      3.173         +0.044
6  ``u_refstore.u_bank0.u_macro/A_DOUT[4]``  ``u_refstore.bank0_capture[4]$_DFF_P_``  3.269        6.763           sg13g2_buf_1      3.173         +0.051
7  ``u_refstore.u_bank0.u_macro/A_DOUT[22]`` ``u_refstore.bank0_capture[22]$_DFF_P_`` 3.269        6.763           sg13g2_buf_1      3.173         +0.063
8  ``u_refstore.u_bank0.u_macro/A_DOUT[6]``  ``u_refstore.bank0_capture[6]$_DFF_P_``  3.269        6.762           sg13g2_buf_1      3.173         +0.066
9  ``u_refstore.u_bank0.u_macro/A_DOUT[9]``  ``u_refstore.bank0_capture[9]$_DFF_P_``  3.269        6.764           sg13g2_buf_1      3.175         +0.069
10 ``u_refstore.u_bank0.u_macro/A_DOUT[8]``  ``u_refstore.bank0_capture[8]$_DFF_P_``  3.269        6.763           sg13g2_buf_1      3.173         +0.072
== ========================================= ======================================== ============ =============== ================= ============= ======

Top, grade layout (after)
~~~~~~~~~~~~~~~~~~~~~~~~~

== ========================================= ======================================== ============ =============== ================= ============= ======
#  From                                      To                                       Launch clock Clock to output Cells on the wire Capture clock Slack
== ========================================= ======================================== ============ =============== ================= ============= ======
1  ``u_refstore.u_bank1.u_macro/A_DOUT[61]`` ``u_refstore.bank1_capture[61]$_DFF_P_`` 3.063        6.763           sg13g2_buf_1      3.126         +0.351
2  ``u_refstore.u_bank1.u_macro/A_DOUT[62]`` ``u_refstore.bank1_capture[62]$_DFF_P_`` 3.063        6.764           sg13g2_buf_1      3.126         +0.353
3  ``u_refstore.u_bank1.u_macro/A_DOUT[60]`` ``u_refstore.bank1_capture[60]$_DFF_P_`` 3.063        6.763           sg13g2_buf_1      3.126         +0.364
4  ``u_refstore.u_bank1.u_macro/A_DOUT[48]`` ``u_refstore.bank1_capture[48]$_DFF_P_`` 3.063        6.779           none              3.124         +0.444
5  ``u_refstore.u_bank1.u_macro/A_DOUT[8]``  ``u_refstore.bank1_capture[8]$_DFF_P_``  3.063        6.784           none              3.133         +0.448
6  ``u_refstore.u_bank1.u_macro/A_DOUT[44]`` ``u_refstore.bank1_capture[44]$_DFF_P_`` 3.063        6.771           none              3.123         +0.453
7  ``u_refstore.u_bank1.u_macro/A_DOUT[42]`` ``u_refstore.bank1_capture[42]$_DFF_P_`` 3.063        6.771           none              3.124         +0.454
8  ``u_refstore.u_bank1.u_macro/A_DOUT[4]``  ``u_refstore.bank1_capture[4]$_DFF_P_``  3.063        6.784           none              3.138         +0.454
9  ``u_refstore.u_bank1.u_macro/A_DOUT[63]`` ``u_refstore.bank1_capture[63]$_DFF_P_`` 3.063        6.773           none              3.126         +0.454
10 ``u_refstore.u_bank1.u_macro/A_DOUT[45]`` ``u_refstore.bank1_capture[45]$_DFF_P_`` 3.063        6.771           none              3.124         +0.454
== ========================================= ======================================== ============ =============== ================= ============= ======

The partition's reads lost the ``sg13g2_buf_1`` on every data wire and
start 0.29 ns earlier at the bank (1.70 against 1.99 ns); the capture
registers' clock is unchanged within the tree's spread. Before, 65
endpoints were below zero and 256 below +0.1 ns; after, none is below
+0.28 ns. At the top the banks' clock comes 0.21 ns earlier (3.063 against
3.269 ns). Three of the 128 reference bank data nets there still carry a
``sg13g2_buf_1`` (``u_refstore.u_bank1`` A_DOUT[60] to [62]): the load
repair at placement put them in before the nets were marked do-not-touch,
on 3 to 5 fF of wire either side, which the bank's output would drive
unbuffered, and why it chose them was not traced. They are the top's three
worst reads; the worst direct one has +0.444 ns. Release 1.1 keeps them;
``doc/design_review.rst`` lists them among the known weaknesses.
