# Scan chain list across the hierarchy

source flow/common/settings.tcl

set quad_database $build_dir/rosario_quad/final.odb
set top_database $build_dir/rosario_bie/final.odb
set chain_list $build_dir/rosario_bie/views/rosario_bie_scan_chains.txt
foreach {variable name} {QUAD_DATABASE quad_database TOP_DATABASE top_database CHAIN_LIST chain_list} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set scan_flop_masters [dict values $scan_twins]
set plain_flop_masters [dict keys $scan_twins]

proc progress {message} {
  puts "scan_list: $message"
}

proc fail {message} {
  puts "scan_list: FAIL, $message"
  exit 1
}

# Read one level, with nothing else loaded
# The router holds one design at a time, so the design read before is dropped first.
proc read_level {database name} {
  if {![file readable $database]} {
    fail "$database is missing"
  }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $name} {
    fail "$database holds no design $name"
  }
  progress "$name from $database, [llength [$block getInsts]] instances"
  return $block
}

# Give an instance's name as the netlist writes it
# The database escapes brackets, and a slash in a name would blur the partition prefix.
proc plain_name {inst} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[string first / $name] >= 0} {
    fail "instance $name holds a slash"
  }
  return $name
}

proc spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Tell which element an input pin starts, if any
proc element_kind {iterm} {
  global scan_flop_masters lockup_master
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] in $scan_flop_masters && $pin eq "SCD"} {
    return flop
  }
  if {[$master getName] eq $lockup_master && $pin eq "D"} {
    return latch
  }
  if {[$master isBlock] && [string match {scan_in\[*\]} $pin]} {
    return partition
  }
  return ""
}

# Find the output of a buffer, delay cell or inverter, and whether it inverts
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [string match sg13g2_inv* $master]]
    }
  }
  return ""
}

# List the scan inputs and scan_out ports that a net reaches through repeaters
# Functional loads, antenna diodes and spare cells are passed by.
proc scan_sinks {net inverted} {
  set sinks {}
  set seen {}
  set frontier [list [list $net $inverted]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item current parity
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend sinks [list port $bterm $parity]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [spare $inst] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set kind [element_kind $iterm]
      if {$kind ne ""} {
        lappend sinks [list $kind $iterm $parity]
        continue
      }
      set repeated [repeater_output $inst]
      if {$repeated ne ""} {
        lassign $repeated output flips
        lappend frontier [list $output [expr {$parity ^ $flips}]]
      }
    }
  }
  return $sinks
}

# Find the one scan input or port after a net, failing on a break, fork or inversion
proc next_sink {nets where} {
  set sinks {}
  foreach {net inverted} $nets {
    if {$net ne "NULL"} {
      lappend sinks {*}[scan_sinks $net $inverted]
    }
  }
  if {![llength $sinks]} {
    fail "the chain breaks after $where"
  }
  if {[llength $sinks] > 1} {
    set names [lmap sink $sinks {sink_name [lindex $sink 1]}]
    fail "the chain forks after $where, to [join $names {, }]"
  }
  lassign [lindex $sinks 0] kind object inverted
  if {$inverted} {
    fail "the chain is inverted between $where and [sink_name $object]"
  }
  return [list $kind $object]
}

proc sink_name {object} {
  if {[$object getObjectType] eq "dbBTerm"} {
    return [$object getName]
  }
  return "[plain_name [$object getInst]]/[[$object getMTerm] getName]"
}

# Give the scan output nets of an element, each with its inversion
proc element_outputs {inst} {
  set nets {}
  foreach {pin inverted} {Q 0 Q_N 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend nets [$iterm getNet] $inverted
    }
  }
  return $nets
}

# Find the port at the root of a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set next [$pin getNet]
      }
    }
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net $next
  }
  fail "no clock port found for [sink_name $iterm]"
}

proc clock_pin {inst} {
  foreach pin {CLK GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  fail "[plain_name $inst] has no clock pin"
}

# Walk from a net to the next scan_out port, listing flops and latches
# Each element is {kind name clock}. At the top a partition's segment is spliced in, and the walk goes on from its scan_out pin.
proc walk {net where {segments {}}} {
  global visited partition_clocks
  set elements {}
  set nets [list $net 0]
  while 1 {
    lassign [next_sink $nets $where] kind object
    if {$kind eq "port"} {
      return [list $elements [$object getName]]
    }
    set inst [$object getInst]
    set name [plain_name $inst]
    if {$kind eq "partition"} {
      set pin [[$object getMTerm] getName]
      if {![dict exists $segments $pin]} {
        fail "$name/$pin starts no segment of the partition"
      }
      if {[dict exists $visited $name/$pin]} {
        fail "$name/$pin is entered twice"
      }
      dict set visited $name/$pin 1
      lassign [dict get $segments $pin] inner exit
      foreach element $inner {
        lassign $element inner_kind inner_name inner_clock
        set key $name/$inner_clock
        if {![dict exists $partition_clocks $key]} {
          set clock_iterm [$inst findITerm $inner_clock]
          if {$clock_iterm eq "NULL"} {
            fail "$name has no pin $inner_clock"
          }
          lassign [clock_root $clock_iterm] root inverted
          if {$inverted} {
            fail "$name/$inner_clock is clocked through an inversion"
          }
          dict set partition_clocks $key $root
        }
        lappend elements [list $inner_kind $name/$inner_name [dict get $partition_clocks $key]]
      }
      set exit_iterm [$inst findITerm $exit]
      set nets [list [$exit_iterm getNet] 0]
      set where $name/$exit
      continue
    }
    if {[dict exists $visited $name]} {
      fail "$name is reached twice"
    }
    dict set visited $name 1
    lassign [clock_root [clock_pin $inst]] clock inverted
    if {$inverted} {
      fail "$name is clocked through an inversion"
    }
    lappend elements [list $kind $name $clock]
    set nets [element_outputs $inst]
    set where $name
  }
}

# List a level's scan ports in index order
proc scan_ports {block prefix} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index [$bterm getName] $bterm]
    }
  }
  return [lsort -integer -index 0 $ports]
}

proc counted {count one many} {
  return "$count [expr {$count == 1 ? $one : $many}]"
}

# Check that every flop and latch of a level stands on a chain
# The TAP's flops stay plain and off the chains, clock gates are sequential cells with no scan data, and spare cells are passed by.
proc check_coverage {block level} {
  global visited scan_flop_masters plain_flop_masters lockup_master scan_exclude
  set spares 0
  set kept 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[spare $inst]} {
      incr spares
      continue
    }
    set name [plain_name $inst]
    set master_name [$master getName]
    if {$master_name in $scan_flop_masters || $master_name eq $lockup_master} {
      if {![dict exists $visited $name]} {
        lappend missing $name
      }
    } elseif {$master_name in $plain_flop_masters} {
      if {![regexp $scan_exclude $name]} {
        lappend missing "$name (not swapped)"
      }
      incr kept
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      lappend missing "$name ($master_name)"
    }
  }
  if {[llength $missing]} {
    fail "$level has [counted [llength $missing] {flop or latch} {flops or latches}] on no chain, first [lindex $missing 0]"
  }
  progress "$level: every scan flop and lockup latch is on a chain, $kept flops kept off in the TAP, [counted $spares {spare cell} {spare cells}] passed by"
  return $spares
}

proc count_kind {elements kind} {
  set count 0
  foreach element $elements {
    if {[lindex $element 0] eq $kind} {
      incr count
    }
  }
  return $count
}

# Trace the partition's segments
set block [read_level $quad_database rosario_quad]
set visited {}
set segments {}
foreach port [scan_ports $block scan_in] {
  lassign $port index name bterm
  lassign [walk [$bterm getNet] "rosario_quad $name"] elements exit
  dict set segments $name [list $elements $exit]
  progress "rosario_quad: segment $name to $exit, [count_kind $elements flop] flops and [counted [count_kind $elements latch] latch latches]"
}
if {![dict size $segments]} {
  fail "rosario_quad has no scan_in port"
}
set spares [check_coverage $block rosario_quad]

# Trace the chains through the top and the partitions
set block [read_level $top_database rosario_bie]
set visited {}
set partition_clocks {}
set chains {}
set inputs [scan_ports $block scan_in]
if {[llength $inputs] != $scan_chains} {
  fail "rosario_bie has [llength $inputs] scan_in ports, expected $scan_chains"
}
foreach port $inputs {
  lassign $port index name bterm
  lassign [walk [$bterm getNet] "rosario_bie $name" $segments] elements exit
  if {$exit ne "scan_out\[$index\]"} {
    fail "the chain from $name leaves by $exit"
  }
  lappend chains [list $index $name $exit $elements]
  progress "chain $index: [count_kind $elements flop] flops and [counted [count_kind $elements latch] {lockup latch} {lockup latches}] from $name to $exit"
}
incr spares [check_coverage $block rosario_bie]

# Check that every partition segment is on a chain
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rosario_quad"} {
    lappend partitions [$inst getName]
    foreach segment [dict keys $segments] {
      if {![dict exists $visited [$inst getName]/$segment]} {
        fail "segment $segment of [$inst getName] is on no chain"
      }
    }
  }
}
progress "partitions [join [lsort $partitions] {, }], each segment on one chain"

# Write the list
set flops 0
set latches 0
foreach chain $chains {
  incr flops [count_kind [lindex $chain 3] flop]
  incr latches [count_kind [lindex $chain 3] latch]
}
file mkdir [file dirname $chain_list]
set out [open $chain_list.new w]
puts $out "# Scan chains of rosario_bie, each in shift order from its scan_in port to its scan_out port"
puts $out "# Read from $top_database and $quad_database"
puts $out "# [llength $chains] chains, $flops scan flops and $latches lockup latches, [counted $spares {spare cell} {spare cells}] left out"
puts $out "#"
puts $out "# chain INDEX CYCLES SCAN_IN SCAN_OUT"
puts $out "#   opens a chain, which shifts in CYCLES cycles, the number of its scan flops."
puts $out "# POSITION KIND CLOCK PATH"
puts $out "#   gives one element. KIND is flop for a scan flop and latch for a lockup latch. POSITION counts the flops"
puts $out "#   ahead of a flop, so that after a load the flop at POSITION p holds the bit shifted in p cycles before the"
puts $out "#   last. A latch takes the position of the flop ahead of it, whose bit it holds while the clock is low, or -1"
puts $out "#   right behind SCAN_IN. CLOCK is the port at the root of the clock pin. PATH is the instance from the top,"
puts $out "#   with a partition's elements behind the partition instance and a slash (u_quad_sw/NAME)."
puts $out "# end INDEX"
puts $out "#   closes the chain."
puts $out "# Spare cells (names beginning spare_) are on no chain and are not listed."
foreach chain $chains {
  lassign $chain index name exit elements
  puts $out ""
  puts $out "chain $index [count_kind $elements flop] $name $exit"
  set position -1
  foreach element $elements {
    lassign $element kind path clock
    if {$kind eq "flop"} {
      incr position
    }
    puts $out "$position $kind $clock $path"
  }
  puts $out "end $index"
}
close $out
file rename -force $chain_list.new $chain_list
progress "wrote $chain_list, [llength $chains] chains, $flops scan flops and $latches lockup latches"
progress PASS
