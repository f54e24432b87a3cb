Runs
====

Each row is a run that decided something. Commits are those of the sources
that the run built. Timing is at the slow corner with 5% OCV and 250 ps of
setup uncertainty, in func mode, with ideal clocks before the clock tree.
Overflow and DRC counts come with global and detailed routing, which no run
has reached yet.

==== ========= ============= ========== ======== ======== ======== ======== ===== ============== =======================
Run  Commit    Level         Stage      WNS (ns) TNS (ns) Hold     Overflow DRC   Cell area      Record
                                                          (ns)                    (µm²)
==== ========= ============= ========== ======== ======== ======== ======== ===== ============== =======================
r01  6aa5413   rosario_quad  synthesis  \-       \-       \-       \-       \-    373,315        ``r01_first_synthesis``
r01  6aa5413   rosario_bie   synthesis  \-       \-       \-       \-       \-    305,344        ``r01_first_synthesis``
r02  bae6947   rosario_quad  placement  -1.404   -9.077   -0.390   \-       \-    445,501        ``r02_first_placement``
r02  bae6947   rosario_bie   placement  -0.204   -6.643   -0.619   \-       \-    417,094        ``r02_first_placement``
r03  e9a8d72   rosario_quad  placement  +0.305   0.000    -0.464   \-       \-    447,540        ``r03_scan_budget``
r03  e9a8d72   rosario_bie   placement  +0.291   0.000    -0.469   \-       \-    398,321        ``r03_scan_budget``
==== ========= ============= ========== ======== ======== ======== ======== ===== ============== =======================

Hold is not repaired before the clock tree, so its negative figures at
placement are expected.
