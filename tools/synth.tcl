# Synthesis of one level

# Read the words: top=, out=, sdc=, blackbox=, threads=, then the sources
set top ""
set out ""
set sdc ""
set blackbox ""
set threads 4
set sources {}
foreach word $argv {
  if {[regexp {^(top|out|sdc|blackbox|threads)=(.*)$} $word -> key value]} {
    set $key $value
  } else {
    lappend sources $word
  }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $sources]} {
  error "usage: gatesyn tools/synth.tcl top=NAME out=FOLDER sdc=FILE \[blackbox=NAME\] \[threads=N\] SOURCES"
}
set_thread_count $threads
puts "synthesis: $top from [llength $sources] sources into $out"

# Slow corner, with the bank's view last
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Cells left to the flow
# Clock gates are barred so that none is inferred, and the instantiated ones stay. Scan flops, latches, delay cells and three-state drivers come only from the flow.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set_clock_gating -off

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
set mode func
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages
file mkdir $out
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$top.v
puts "synthesis: wrote $out/$top.v"

# Count cells by unit
# The netlist is flat, so each logic cell is counted with the first unit whose registers or macros it feeds, found by
# walking back from their inputs. What feeds only ports counts with the top. Macros and black boxes are counted apart.
set outputs {Q Q_N X Y GCLK L_HI L_LO Z}
set kinds [dict create]
set driver [dict create]
set inputs [dict create]
set netlist [open $out/$top.v]
set cell ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^  (\w+)\s+\\?(\S+)\s*\($} $line -> kind name]} {
    set cell $name
    dict set kinds $cell $kind
    dict set inputs $cell {}
  } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin nets]} {
    set nets [lmap net [split [string map {\{ "" \} ""} $nets] ,] {string trim [string trimleft [string trim $net] \\]}]
    if {[string match sg13g2_* $kind] && $pin in $outputs} {
      foreach net $nets {
        dict set driver $net $cell
      }
    } elseif {$pin ni {CLK RESET_B SET_B}} {
      dict lappend inputs $cell {*}$nets
    }
  } elseif {[string match "  );" $line]} {
    set cell ""
  }
}
close $netlist

set unit_of [dict create]
set seeds {}
dict for {cell kind} $kinds {
  set unit [expr {[string first . $cell] > 0 ? [lindex [split $cell .] 0] : "(top)"}]
  if {![string match sg13g2_* $kind] || [string match sg13g2_df* $kind] || [string match sg13g2_*gcp_* $kind]} {
    dict set unit_of $cell $unit
    lappend seeds [list [expr {$unit eq "(top)"}] $cell $unit]
  }
}
foreach seed [lsort -index 0 -integer $seeds] {
  lassign $seed last start unit
  set waiting [dict get $inputs $start]
  while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {![dict exists $driver $net]} {
      continue
    }
    set cell [dict get $driver $net]
    if {[dict exists $unit_of $cell]} {
      continue
    }
    dict set unit_of $cell $unit
    lappend waiting {*}[dict get $inputs $cell]
  }
}

set units [dict create]
set areas [dict create]
dict for {cell kind} $kinds {
  set unit [expr {[dict exists $unit_of $cell] ? [dict get $unit_of $cell] : "(top)"}]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0 0}
  }
  lassign [dict get $units $unit] count registers area macros
  if {[string match sg13g2_* $kind]} {
    if {![dict exists $areas $kind]} {
      dict set areas $kind [get_property [get_lib_cells $kind] area]
    }
    incr count
    incr registers [string match sg13g2_df* $kind]
    set area [expr {$area + [dict get $areas $kind]}]
  } else {
    incr macros
  }
  dict set units $unit [list $count $registers $area $macros]
}
set table [open $out/cells.txt w]
puts $table [format "%-24s %8s %10s %12s %7s" unit cells registers area_um2 macros]
set totals {0 0 0.0 0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $table [format "%-24s %8d %10d %12.1f %7d" $unit {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $table [format "%-24s %8d %10d %12.1f %7d" total {*}$totals]
close $table
puts "synthesis: [lindex $totals 0] standard cells, [lindex $totals 1] registers, [lindex $totals 3] macros and boxes, by unit in $out/cells.txt"
