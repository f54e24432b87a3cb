r01: first synthesis
====================

Both levels were synthesized at full size from commit 6aa5413 at the slow
corner with an 8 ns clock (``make synth-quad synth-top``). The top was
synthesized with the partition as a black box.

====================== ======== ========= ============ ================
Unit                   Cells    Registers Area (µm²)   Plan (cells)
====================== ======== ========= ============ ================
Notch (5 places)       16,243   1,092     195,901      15,500
Median                 2,003    399       35,790       2,000
Interpolator           1,811    404       33,838       1,500
Sampler                1,574    182       22,013       2,000
Run queue, comparator  1,255    366       26,248       1,500
BIST collar            748      390       23,910       1,200
Write port, control    254      82        5,581        800
Pin registers          886      546       29,958
**Partition**          24,779   3,461     373,315      24,500
Result queue           2,874    1,345     82,186
Combiner               3,985    1,056     81,230       6,000
Control block          1,524    378       28,703       3,300
Reference store        953      514       29,791       800
Merger, run ports      1,479    302       25,377       4,500
Pixel writer           711      244       15,829       1,200
Sequencer              709      157       12,569       800
Boundary registers     600      600       29,393       1,400
**Top**                12,849   4,600     305,344      18,000
====================== ======== ========= ============ ================

The notch lands on its plan at about 3,250 cells a harmonic place, and the
partition at 24,779 cells against the planned 24,500, so ``NUM_HARMONICS``
stays at its planned 5. Four places would give about 21,500 and six about
28,000. The top is 5,000 cells under its plan, mainly because the combiner
and the merger came out smaller than estimated, while the 40-word result
queue, at 1,345 registers, is the largest unit of the top.

Note that the BIST collar keeps 256 capture registers of its own beside the
interpolator's capture registers on the same bank outputs. Sharing them
would save about 1,000 registers over the four partitions. This is open.
