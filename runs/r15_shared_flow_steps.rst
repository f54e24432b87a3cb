r15: shared clock tree and routing steps
========================================

The clock tree and routing stages of the partition and the top ran the same
commands in the same order, apart from the level, the skew limit, the
routing layers and the steps that only one level needs (keeping Metal5 free
over the partition's banks, and the diodes at the top's partition pins).
The shared steps now stand as procs in the common flow files:

========================= ================== ======================================================
Proc                      File               Steps
========================= ================== ======================================================
``build_clock_tree``      ``clock_tree.tcl`` tree, propagated clocks, bank clock slew check
``repair_after_tree``     ``clock_tree.tcl`` constraints read again, setup and hold repair
``legalize``              ``report.tcl``     detailed placement, placement check, supply connection
``save_stage``            ``report.tcl``     database and DEF
``set_signal_layers``     ``routing.tcl``    routing layers and their adjustments
``repair_global_routes``  ``routing.tcl``    repair on the global routes
``repair_antenna_faults`` ``routing.tcl``    diodes, then ``legalize``
``route_detailed``        ``routing.tcl``    start check, detailed routing, antenna check
``save_routed``           ``routing.tcl``    extraction, report and save
========================= ================== ======================================================

Each level's script keeps its own reads and its own steps. The duplicate
finder listed the two clock tree scripts as one run of 41 identical lines
and the two routing scripts as one of 30 lines before the change. After it,
the clock tree scripts share only the shape of their first lines, and the
routing scripts share the 13 lines that read the database, which stay in
the scripts so that each stage shows what it reads.

Check
-----

Both levels were built from synthesis to the final database twice from the
same sources (commit 0777e2a with the r14 outlines), once with the old
stage scripts and once with the procs. Every ``figure`` line of every stage
log was the same, and so were the DEF files of placement, clock tree,
routing and the final database, the final netlists, the scan chain lists
and the partition's LEF and Liberty views, byte for byte. The figures are
therefore those of r14.
