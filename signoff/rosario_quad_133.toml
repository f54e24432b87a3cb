# Quadrant partition, 133 MHz speed grade (core clock at 7.5 ns)
include = "signoff/rosario_quad_133.limits.toml"
design = "designs/rosario_quad_133.json"

[vars]
build = "build/grade_133"
power_run = "test=bist,seed=2"
power_from = "bist_start_ns"
power_to = "bist_end_ns"

[files]
synth = "$build/rosario_quad/synth/rosario_quad.v"
def = "$build/rosario_quad/final.def"
gds = "$build/rosario_quad/final.gds"

# Power on the BIST run
# With reads skipped where a bank already holds the word, the partition draws more in BIST, where March C- runs
# every bank, than on the workload, so BIST sets its IR drop and the top counts each partition at its BIST power.
# The workload is run with -D power_run=test=workload,seed=1 -D power_from=workload_start_ns -D power_to=workload_end_ns,
# and its power is judged by the project's own check on the power runs.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Modes: the SDC reads the mode and the core period from its variables
[[mode]]
name = "func"
sdc = ["constraints/rosario_quad.sdc"]
vars = { mode = "func", core_period = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rosario_quad.sdc"]
vars = { mode = "shift", core_period = "7.5" }

[[mode]]
name = "capture"
sdc = ["constraints/rosario_quad.sdc"]
vars = { mode = "capture", core_period = "7.5" }

[[mode]]
name = "bist"
sdc = ["constraints/rosario_quad.sdc"]
vars = { mode = "bist", core_period = "7.5" }

# Scan outputs idle outside shift, where the next segment's scan input is deselected, so they keep a token budget there.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.5]

# Port budgets, drivers and loads
# Every partition input and output is registered at its pin, so half the core period, 3.75 ns, is enough inside the
# partition, and the other half is left to the top, whose wires run from the spine's registers to the partition pins.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Pixel banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan, stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan segment ends in a lockup latch (sg13g2_dllrq_1) that covers the crossing to the next clock branch"

# Partition BIST pins, with checked reads and sticky fail bits
[[extra_bench]]
top = "rosario_quad_bist_tb"
files = ["tb/rosario_quad_bist_tb.sv"]
plusargs = ["+seed=1"]

# Read suppression, two different images on one-ring windows, where a held bit that is not cleared gives a stale word
[[extra_bench]]
top = "rosario_quad_hold_tb"
files = ["tb/rosario_quad_hold_tb.sv"]
plusargs = ["+seed=1", "+period_ns=7.5"]
