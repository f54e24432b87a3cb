# Quadrant partition constraints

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
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode in {func capture bist}} {
  # Hold scan_en low outside shift, so every scan flop takes its functional data and every clock gate its enable
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {shift capture}} {
  # Hold the reset inactive in test modes, where the tester drives it through the top's reset bypass
  set_case_analysis 1 [get_ports rst_n]
}
if {$mode eq "bist"} {
  # Hold the BIST enable on, as the top holds it through the whole March test
  set_case_analysis 1 [get_ports bist_en]
}

# Drivers and loads
# The timing views are written with port_drivers set to 0, because a driving cell on the clock port would be counted into every arc.
if {$port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every port is registered at the pin, so the partition takes half the core period and leaves the other half to the top's
# wires: 4.0 ns of 8, and 3.75 of 7.5.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set port_budget [expr {$core_period / 2.0}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Scan outputs
# A segment ends in a lockup latch that opens at the falling edge, so scan_out gets the half period only in shift.
# Outside shift its one reader, the next segment's scan input, is deselected by scan_en, and a token budget keeps the port constrained.
# These lines replace the delays set on all outputs above.
set scan_out_budget [expr {$mode eq "shift" ? 4.0 : 0.5}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
