# Bank reads of the 133 MHz grade
# A bank read takes 6.77 ns from A_CLK to A_DOUT at the slow corner, so at 7.5 ns the read path keeps its data wires
# direct and the banks take their clock earlier than the registers that capture the read. Both steps are switched by
# the part's settings, and the 125 MHz part runs neither.

# The banks of the level, as database instances
proc bank_instances {} {
  global bank_master
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
    }
  }
  return $banks
}

# The nets on the banks' data outputs
proc bank_read_nets {} {
  set nets {}
  foreach bank [bank_instances] {
    foreach iterm [$bank getITerms] {
      if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Take out the buffers that timing-driven placement put between a bank's data output and its capture register
proc remove_bank_read_buffers {} {
  if {!$::bank_read_direct} {
    return
  }
  set names {}
  foreach net [bank_read_nets] {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 1} {
      set buffer [lindex $loads 0]
      if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && ![$buffer isDoNotTouch]} {
        lappend names [$buffer getName]
      }
    }
  }
  figure bank_read_buffers_removed [llength $names]
  # remove_buffers with no names would strip every buffer of the design
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# Keep every net from a bank's data output direct
# Setup repair put a buffer of 0.13 to 0.21 ns on such nets of 5 to 25 fF, where the bank's own output drives up to 64 fF
# for about 2.2 ps a femtofarad. Every net on a data output is marked do-not-touch in the database, so that no later
# repair buffers it. The partition marks them after its load repair, and the top before it.
proc keep_bank_reads_direct {} {
  if {!$::bank_read_direct} {
    return
  }
  set nets 0
  foreach net [bank_read_nets] {
    $net setDoNotTouch 1
    incr nets
  }
  figure direct_bank_read_nets $nets
  if {!$nets} {
    error "found no bank data output net to keep direct"
  }
}

# The timer's clock pin of a bank, by the bank's instance name
proc bank_clock_pin {name} {
  foreach cell [get_cells -hierarchical -filter "ref_name == $::bank_master"] {
    if {[get_full_name $cell] eq $name} {
      return [get_pins -of_objects $cell -filter "name == A_CLK"]
    }
  }
  error "the timer has no bank $name"
}

# Late arrival of clk at a pin, at the slow corner
proc late_arrival {pin} {
  set scene {}
  if {[llength $::kit_corners] > 1} {
    set scene {-scene slow}
  }
  with_output_to_variable text [list report_arrival {*}$scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> late]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  return $late
}

# The net that drives an instance's single clock input, and the instance that drives that net
proc clock_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no connected input"
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Feed each bank's leaf clock buffer from a net some levels higher in the tree
# The tree builder gives the banks their own leaf buffer, since the capture registers stretch 380 um along the bank's pin
# edge, and balances that leaf with the registers'. Moving the leaf buffer's input up the given number of levels takes
# those buffers' delay off the bank's clock only: the read starts earlier by that much, the setup left at the bank's
# address, data and enable pins shrinks by as much, and hold into the bank grows. Each moved input adds one load to a net
# that must stay within the kit's fanout limit.
proc schedule_bank_clocks {levels} {
  global kit_max_fanout
  if {$levels <= 0} {
    return
  }
  set block [ord::get_db_block]
  set before [dict create]
  foreach bank [bank_instances] {
    set name [$bank getName]
    dict set before $name [late_arrival [bank_clock_pin $name]]
  }
  set moved 0
  set leaves [dict create]
  foreach bank [bank_instances] {
    set clock [$bank findITerm A_CLK]
    set leaf_net [$clock getNet]
    set leaf [net_driver_inst $leaf_net]
    if {$leaf eq "NULL"} {
      error "the clock of [$bank getName] has no driving buffer"
    }
    # The leaf buffer must drive banks only, or registers would move with them
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::bank_master} {
        error "the leaf buffer [$leaf getName] of [$bank getName] also clocks [[$iterm getInst] getName]"
      }
    }
    dict set leaves [$leaf getName] $leaf
  }
  dict for {leaf_name leaf} $leaves {
    set input [clock_input_iterm $leaf]
    set target [$input getNet]
    set path {}
    for {set level 0} {$level < $levels} {incr level} {
      set parent [net_driver_inst $target]
      if {$parent eq "NULL"} {
        error "the tree above $leaf_name ends before $levels levels"
      }
      lappend path [$parent getName]
      set target [[clock_input_iterm $parent] getNet]
    }
    if {[net_load_count $target] + 1 > $kit_max_fanout} {
      error "net [$target getName], $levels levels above $leaf_name, already has $kit_max_fanout loads"
    }
    set old [$input getNet]
    $input disconnect
    $input connect $target
    incr moved
    puts "bank clock: $leaf_name now fed from [$target getName], above [join $path {, }]"
    # A buffer left with no load is removed with its net
    set bypassed [net_driver_inst $old]
    if {[net_load_count $old] == 0 && $bypassed ne "NULL"} {
      odb::dbInst_destroy $bypassed
      odb::dbNet_destroy $old
      puts "bank clock: removed the unloaded buffer above $leaf_name"
    }
  }
  estimate_parasitics -placement
  set advances {}
  foreach bank [bank_instances] {
    set name [$bank getName]
    set after [late_arrival [bank_clock_pin $name]]
    set advance [expr {[dict get $before $name] - $after}]
    lappend advances $advance
    puts [format "bank clock: %s A_CLK late arrival %.3f ns, %.3f ns earlier" $name $after $advance]
  }
  figure bank_clock_leaves_moved $moved
  figure bank_clock_advance_min_ns [format %.3f [tcl::mathfunc::min {*}$advances]]
  figure bank_clock_advance_max_ns [format %.3f [tcl::mathfunc::max {*}$advances]]
  if {[tcl::mathfunc::min {*}$advances] <= 0} {
    error "a bank's clock came no earlier after the schedule"
  }
}
