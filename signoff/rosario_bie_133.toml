# Top level with four quadrant partitions, 133 MHz speed grade (core clock at 7.5 ns)
include = "signoff/rosario_bie_133.limits.toml"
design = "designs/rosario_bie_133.json"

[vars]
build = "build/grade_133"
power_run = "test=bist,seed=2"
power_from = "bist_start_ns"
power_to = "bist_end_ns"

[files]
synth = "$build/rosario_bie/synth/rosario_bie.v"
def = "$build/rosario_bie/final.def"
gds = "$build/rosario_bie/final.gds"

# Power on the BIST run
# March C- on every bank draws more than the workload, so it sets the IR drop; the workload is run with
# -D power_run=test=workload,seed=1 -D power_from=workload_start_ns -D power_to=workload_end_ns.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Modes: the SDC reads the mode and the core period from its variables
[[mode]]
name = "func"
sdc = ["constraints/rosario_bie.sdc"]
vars = { mode = "func", core_period = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rosario_bie.sdc"]
vars = { mode = "shift", core_period = "7.5" }

[[mode]]
name = "capture"
sdc = ["constraints/rosario_bie.sdc"]
vars = { mode = "capture", core_period = "7.5" }

[[mode]]
name = "bist"
sdc = ["constraints/rosario_bie.sdc"]
vars = { mode = "bist", core_period = "7.5" }

# Scan ports outside shift
# They idle in the other modes, and keep the shift budget's share of the period (16 ns of 40) so that they stay constrained.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Reference banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Quadrant partition, placed four times
# The grade's partition, with its own sign-off run at 7.5 ns
[[macro]]
name = "rosario_quad"
report = "$build/signoff/rosario_quad_133/report.json"
lef = "$build/rosario_quad/views/rosario_quad.lef"
gds = "$build/rosario_quad/final.gds"
lib = { slow = "$build/rosario_quad/views/rosario_quad_slow.lib", typical = "$build/rosario_quad/views/rosario_quad_typ.lib", fast = "$build/rosario_quad/views/rosario_quad_fast.lib" }

# Scan, stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a top segment has a lockup latch (sg13g2_dllrq_1) where its apb_clk flops hand over to clk flops"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "only 32-bit accesses are decoded, so the byte address is not read; the APB slave takes an access on apb_sel in either phase, because an access whose setup edge falls before the APB reset releases is first seen in its access phase"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts at once and is released through bie_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["tap_trst_n"]
to = ["u_control.u_bist.u_tap_reset_sync.stage1*"]
reason = "the TAP reset reaches the BIST controller as a level synchronized into clk, which clears its start handshake"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "the TAP reset clears the controller, its instruction and test mode with no release synchronizer, as IEEE 1149.1 asks; TMS is high at release, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.stage2*"]
reason = "the released APB reset reaches the core's receiver as a level through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2*"]
reason = "the released core reset reaches the APB handshake as a level through its own synchronizer"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_slave.request"]
reason = "request level of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_slave.hold_address", "u_control.u_apb_slave.hold_write", "u_control.u_apb_slave.hold_wdata"]
reason = "the held access is stable while the request is up, and the core takes it only after the synchronized request"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_registers.acknowledge", "u_control.u_registers.interrupt"]
reason = "acknowledge level of the APB handshake, and the image-done interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.response_data", "u_control.u_registers.response_error"]
reason = "the response is stable while the acknowledge is up, and the APB side takes it only after the synchronized acknowledge"

# TAP to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_tap.start_request"]
reason = "BIST start request level"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bist.start_acknowledge", "u_control.u_bist.bist_request", "u_control.u_bist.bist_done", "u_boundary_*.bist_fail_out", "u_refstore.u_collar.fail"]
reason = "BIST acknowledge and status levels, read through the TAP; the fail bits are sticky and settle before done rises"

# Partition BIST pins, with checked reads and sticky fail bits
[[extra_bench]]
top = "rosario_quad_bist_tb"
files = ["tb/rosario_quad_bist_tb.sv"]
plusargs = ["+seed=1"]

# Capture gates and bank writes inside the four partitions, probed under the top-level bench's BIST run
[[extra_bench]]
top = "rosario_bie_probe_tb"
files = ["model/rosario_model_pkg.sv", "tb/rosario_bench_pkg.sv", "tb/rosario_bie_monitor.sv", "tb/rosario_bie_tb.sv", "tb/rosario_bie_probe_tb.sv"]
plusargs = ["+test=bist +seed=2"]
