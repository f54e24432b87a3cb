Runs
====

Each row is a run that decided something. Commits are those of the sources
that the run built. Timing is at the slow corner with 5% OCV and 250 ps of
setup uncertainty, in func mode, with ideal clocks before the clock tree.
Overflow is that of global routing and DRC counts those of the router's
checker after detailed routing. Figures after the clock tree are extracted,
in func mode at the slow corner, from the flow's own timing, not from a
sign-off run.

==== =========== ============= ========== ======== ======== ======== ======== ===== ========== =========================
Run  Commit      Level         Stage      WNS (ns) TNS (ns) Hold     Overflow DRC   Cell area  Record
                                                            (ns)                    (µm²)
==== =========== ============= ========== ======== ======== ======== ======== ===== ========== =========================
r01  6aa5413     rosario_quad  synthesis  \-       \-       \-       \-       \-    373,315    ``r01_first_synthesis``
r01  6aa5413     rosario_bie   synthesis  \-       \-       \-       \-       \-    305,344    ``r01_first_synthesis``
r02  bae6947     rosario_quad  placement  -1.404   -9.077   -0.390   \-       \-    445,501    ``r02_first_placement``
r02  bae6947     rosario_bie   placement  -0.204   -6.643   -0.619   \-       \-    417,094    ``r02_first_placement``
r03  e9a8d72     rosario_quad  placement  +0.305   0.000    -0.464   \-       \-    447,540    ``r03_scan_budget``
r03  e9a8d72     rosario_bie   placement  +0.291   0.000    -0.469   \-       \-    398,321    ``r03_scan_budget``
r10  uncommitted rosario_quad  route      +0.384   0.000    \-       5,316    919   462,583    ``r10_partition_route``
r10  fa19e18     rosario_quad  final      +0.565   0.000    +0.073   0        0     463,521    ``r10_partition_route``
r11  uncommitted rosario_bie   global     \-       \-       \-       2,424    \-    \-         ``r11_top_route``
r11  fa19e18     rosario_bie   final      +0.020   0.000    +0.084   0        0     442,724    ``r11_top_route``
r12  fb776c6     rosario_quad  final      +0.538   0.000    +0.015   0        0     438,352    ``r12_first_green_flow``
r12  fb776c6     rosario_bie   final      +0.650   0.000    +0.073   0        0     420,478    ``r12_first_green_flow``
r13  fb776c6     whole chip    flat       +0.398   0.000    -0.006   \-       \-    \-         ``r13_flat_timing``
r14  uncommitted rosario_quad  placement  +0.222   0.000    -0.431   \-       \-    419,747    ``r14_outline_rederived``
r14  uncommitted rosario_quad  final      +0.523   0.000    +0.042   0        0     439,930    ``r14_outline_rederived``
r14  uncommitted rosario_bie   placement  +0.322   0.000    -0.579   \-       \-    381,236    ``r14_outline_rederived``
r14  uncommitted rosario_bie   final      +0.662   0.000    +0.035   0        0     430,292    ``r14_outline_rederived``
r15  uncommitted both          final      as r14   as r14   as r14   as r14   0     as r14     ``r15_shared_flow_steps``
r16  d760708     rosario_quad  sign-off   +0.518   0.000    +0.035   \-       \-    \-         ``r16_signoff_misses``
r16  d760708     rosario_bie   sign-off   +0.606   0.000    +0.028   \-       \-    \-         ``r16_signoff_misses``
r20  fb776c6     rosario_quad  sign-off   +0.504   0.000    -0.029   0        0     438,352    ``r20_first_whole_signoff``
r20  fb776c6     rosario_bie   sign-off   +0.559   0.000    +0.069   0        0     420,478    ``r20_first_whole_signoff``
r21  85514fd     rosario_quad  sign-off   +0.459   0.000    +0.020   0        0     440,012    ``r21_rebuilt_signoff``
r21  85514fd     rosario_bie   sign-off   +0.601   0.000    +0.048   0        0     417,927    ``r21_rebuilt_signoff``
r21  27c13c9     rosario_bie   sign-off   +0.521   0.000    +0.061   0        0     417,659    ``r21_rebuilt_signoff``
r22  203a420     rosario_quad  sign-off   +0.459   0.000    +0.020   0        0     440,012    ``r22_signoff_pass``
r22  203a420     rosario_bie   sign-off   +0.521   0.000    +0.061   0        0     417,659    ``r22_signoff_pass``
r22  203a420     whole chip    flat       +0.460   0.000    +0.063   \-       \-    \-         ``r22_signoff_pass``
r23  68a2aa4     rosario_quad  sign-off   +0.455   0.000    +0.029   0        0     443,378    ``r23_closure_resign``
r23  68a2aa4     rosario_bie   sign-off   +0.498   0.000    +0.053   0        0     422,848    ``r23_closure_resign``
r23  68a2aa4     whole chip    flat       +0.448   0.000    +0.051   \-       \-    \-         ``r23_closure_resign``
r24  87be6c7     both          release    as r23   as r23   as r23   0        0     as r23     ``r24_release``
r25  4bb88c0     both          trial      -0.052   \-       +0.029   \-       \-    \-         ``r25_grade_trial_timing``
r26  ea42049     quad_133      sign-off   +0.281   0.000    +0.037   0        0     448,645    ``r26_grade_record``
r26  ea42049     bie_133       sign-off   +0.362   0.000    +0.015   0        0     431,822    ``r26_grade_record``
r27  015ed10     both          release    as r23   as r23   as r23   0        0     as r23     ``r27_release``
r28  45de07e     all four      release    as r23,  as r23,  as r23,  0        0     as r23,    ``r28_release``
                                          r26      r26      r26                     r26
r29  45de07e     both          power      \-       \-       \-       \-       \-    \-         ``r29_power_breakdown``
r30  44b5ce0     rosario_quad  sign-off   +0.542   0.000    +0.030   0        0     446,145    ``r30_power_recovery``
r30  44b5ce0     rosario_bie   sign-off   +0.592   0.000    +0.048   0        0     420,618    ``r30_power_recovery``
r30  44b5ce0     whole chip    flat       +0.542   0.000    +0.046   \-       \-    \-         ``r30_power_recovery``
r30  44b5ce0     quad_133      sign-off   +0.230   0.000    +0.050   0        0     457,924    ``r30_power_recovery``
r30  44b5ce0     bie_133       sign-off   +0.625   0.000    +0.035   0        0     430,922    ``r30_power_recovery``
r30  44b5ce0     chip, 133     flat       +0.230   0.000    +0.033   \-       \-    \-         ``r30_power_recovery``
r31  7027632     all four      release    as r30   as r30   as r30   0        0     as r30     ``r31_release``
r32  7027632     chip, fill    flat       +0.542   0.000    +0.054   \-       \-    \-         ``r32_fill_on_1.2``
r32  7027632     chip 133,     flat       +0.155   0.000    +0.032   \-       \-    \-         ``r32_fill_on_1.2``
                 fill
r33  2374870     rosario_quad  sign-off   +0.556   0.000    +0.060   0        0     446,607    ``r33_record``
r33  2374870     rosario_bie   sign-off   +0.299   0.000    +0.060   0        0     420,859    ``r33_record``
r33  2374870     whole chip    flat       +0.294   0.000    +0.061   \-       \-    \-         ``r33_record``
r33  2374870     chip, fill    flat       +0.286   0.000    +0.060   \-       \-    \-         ``r33_record``
r33  2374870     quad_133      sign-off   +0.221   0.000    +0.078   0        0     458,468    ``r33_record``
r33  2374870     bie_133       sign-off   +0.300   0.000    +0.055   0        0     429,113    ``r33_record``
r33  2374870     chip, 133     flat       +0.222   0.000    +0.033   \-       \-    \-         ``r33_record``
r33  2374870     chip 133,     flat       +0.147   0.000    +0.028   \-       \-    \-         ``r33_record``
                 fill
r34  68a4590     all four      release    as r33   as r33   as r33   0        0     as r33     ``r34_release``
r35  34fc79a     all four      release    as r33   as r33   as r33   0        0     as r33     ``r35_release``
r36  34fc79a     chip, fill    flat       +0.259   0.000    +0.060   \-       \-    \-         ``r36_block_fill_on_1.3``
r36  34fc79a     chip 133,     flat       -0.150   \-       +0.031   \-       \-    \-         ``r36_block_fill_on_1.3``
                 fill
r37  072fa14     chip, fill    flat       +0.520   0.000    +0.075   \-       \-    \-         ``r37_fill_margins``
r37  072fa14     chip 133,     flat       +0.350   0.000    +0.034   \-       \-    \-         ``r37_fill_margins``
                 fill
r38  5d76484     quad, both    sign-off   pass     \-       pass     0        0     \-         ``r38_trial_record``
r38  5d76484     rosario_bie   sign-off   fail     \-       \-       \-       \-    \-         ``r38_trial_record``
==== =========== ============= ========== ======== ======== ======== ======== ===== ========== =========================

Hold is not repaired before the clock tree, so its negative figures at
placement are expected. The flat and sign-off rows give setup at the slow
corner and hold at the fast corner over all four modes, on extracted wires;
their DRC column is that of the router's checker on the layout they read.
Rows marked fill are the timing with the representative fill tied to
ground (``make fill-timing``), on scratch copies of the final databases;
from r36 on that fill is the block's own metal fill with the kit's filler
after it, and hold is the worse of the fill tied to ground and the fill on
the clock nets only.
r14 and r15 ran the committed sources of 0777e2a with the flow changes that
1c697e3 then committed.

``runs/release_1.0_layouts.txt``, ``runs/release_1.1_grade_layouts.txt``,
``runs/release_1.2_layouts.txt`` and ``runs/release_1.3_layouts.txt`` hold the digests of the released GDS (``scripts/layout_digest.py``, dates
left out) of the 125 MHz part and of the grade.

``runs/signoff.csv`` holds the main figures of the last whole sign-off
runs. It is generated by ``make signoff SIGNOFF_FLAGS=--record``, and the
sign-off command's record check compares later runs with it.
