r03: placement after the scan budget and the spine
==================================================

Both levels were placed again from commit e9a8d72 (``make place-top``), and
the early sign-off checks and the floorplan check were run on the placed
databases (``make early check-floorplan``).

=================== ========== ========== ========== ==========
Figure              Partition  Partition  Top        Top
                    r02        r03        r02        r03
=================== ========== ========== ========== ==========
Setup WNS (ns)      -1.404     +0.305     -0.204     +0.291
Setup TNS (ns)      -9.077     0.000      -6.643     0.000
Hold WNS (ns)       -0.390     -0.464     -0.619     -0.469
Placed cells        28,083     28,195     17,541     16,415
Utilization         60.8%      60.9%      57.8%      60.3%
Die (µm)            1,396.32 x 1,396.32 x 3,368.64 x 3,348.48 x
                    1,232.28   1,232.28   2,525.04   2,525.04
=================== ========== ========== ========== ==========

The worst paths are now the ones the plan expected. In the partition, the
bank read into its capture registers (+0.305 ns) and the median's output
register into the notch multipliers (+0.320 ns). At the top, ``pix_valid``
into ``pix_ready`` (+0.291 ns), the north reference bank into its capture
registers (+0.321 ns) and ``res_ready`` into the result queue (+0.327 ns).

The early check gives SIGNOFF PARTIAL at both levels, with sdc, constrained
and exceptions passing in all four modes. The floorplan check passes at both
levels: utilization 60.9% and 60.3% before the clock tree, channels of 24.96
and 22.68 µm, 8 chains per level within 0.23% of each other.

Not checked: the clock is ideal, hold is not repaired, and nothing is
routed. The bank output pins read a maximum capacitance of 0 in the
placement's electrical report although the bank's Liberty gives 0.064 pF;
this is open for the clock-tree and routing run.
