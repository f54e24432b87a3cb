# Top-level constraints

# Mode
if {![info exists mode]} {
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
# The flow mode is func with scan_en left free, so that the flow repairs the shift paths' hold too.
if {$mode ni {func shift capture bist flow}} {
  error "unknown mode $mode"
}
if {![info exists port_drivers]} {
  set port_drivers 1
}

# Core clock
# The core period is the part's: 8 ns for the 125 MHz part and 7.5 ns for the 133 MHz speed grade. Sign-off sets it as a
# variable, and the flow and synthesis in CORE_PERIOD; without either it is the 125 MHz part's.
if {![info exists core_period]} {
  set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.0}]
}
set clk_period $core_period
if {$mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
# The tester runs it at the shift rate in shift mode, in phase with clk.
set apb_period 20.0
if {$mode eq "shift"} {
  set apb_period 40.0
}
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# TAP clock
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
set test_mode_q [get_pins {u_control.u_tap.test_mode$*/Q}]
set bist_enable_q [get_pins {u_control.u_bist.bist_en$*/Q}]
set resets [get_ports {rst_n apb_rst_n tap_trst_n}]
if {$mode in {func capture bist}} {
  # Hold scan_en low outside shift, so every scan flop takes its functional data and every clock gate its enable
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func bist flow}} {
  # Hold the TAP's test-mode register off in the functional modes, so the reset synchronizers are timed
  set_case_analysis 0 $test_mode_q
}
if {$mode in {shift capture}} {
  # Hold the TAP's test-mode register on in the scan modes, where SCAN_MODE has set it before the first shift
  set_case_analysis 1 $test_mode_q
  # Hold the resets inactive in the scan modes, where the reset synchronizers pass them straight to the registers
  set_case_analysis 1 $resets
}
if {$mode eq "bist"} {
  # Hold the BIST controller's enable on, as it stands through the whole March test
  set_case_analysis 1 $bist_enable_q
}

# Drivers and loads
if {$port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]
set tap [at_mean_arrival tap_tck]

# Pixel input, west edge
set pixel_inputs [get_ports {pix_valid pix_sof pix_data* pix_mold*}]
set_input_delay {*}$core -max 3.2 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.2 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# Result stream, east edge
set result_outputs [get_ports {res_valid res_last res_data*}]
set_input_delay {*}$core -max 4.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 4.0 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# APB, south edge
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# TAP, south edge
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -max 20.0 $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]

# Scan, south edge
# The scan ports take 16 ns of the 40 ns shift period, and 3.2 ns where they idle, in every part, so that they stay
# constrained there.
set scan_budget [expr {$mode eq "shift" ? 16.0 : 3.2}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Asynchronous resets
# Each reset asserts at once and is released through a synchronizer in its own domain, so only its delay to the synchronizers is bounded.
set_max_delay $core_period -ignore_clock_latency -from $resets
# Hold does not apply to an asynchronous input.
set_false_path -hold -from $resets

# Clock crossings
# apb_clk and tap_tck reach the core only through synchronizers and held data, so the crossings are bounded to one core period.
set foreign_clocks [get_clocks {apb_clk tap_tck}]
if {$mode eq "shift"} {
  # Time apb_clk with clk in shift mode, where both run in phase and the chains pass from apb_clk flops to core flops through a lockup latch that needs its setup and hold checks.
  set foreign_clocks [get_clocks tap_tck]
}
set_max_delay $core_period -ignore_clock_latency -from $foreign_clocks -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from $foreign_clocks -to [get_clocks clk]
# The core answers through synchronizers in the APB and TAP domains.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $foreign_clocks
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $foreign_clocks

# Scan enable in the flow mode
# scan_en switches only while the clocks stand still, and shift mode times it against apb_clk as one clock with clk,
# so the flow mode lifts the one-period bound toward the APB and TAP clocks that would have repair chase it.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks {apb_clk tap_tck}]
}

# APB receivers in shift mode
# scan_en holds every scan flop on its scan input in shift mode, so the APB data reaching the core receivers' D pins is never taken.
# Their hold checks against the later core clock are dropped there, while the scan inputs behind the lockup latch keep theirs.
if {$mode eq "shift"} {
  set apb_receivers [get_pins {u_control.u_registers.access_*/D u_control.u_registers.u_request_sync.stage1*/D}]
  set_false_path -hold -from [get_clocks apb_clk] -to $apb_receivers
}
