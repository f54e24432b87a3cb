# Faulty copies of the final databases for the chain list

source flow/common/settings.tcl

if {![info exists ::env(FAULT_DIR)]} {
  puts "make_bad_databases: FAULT_DIR must name the folder for the copies"
  exit 1
}
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

proc load {level} {
  global build_dir
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_db $build_dir/$level/final.odb
  return [ord::get_db_block]
}

proc save {name message} {
  global fault_dir
  write_db $fault_dir/$name.odb
  puts "make_bad_databases: $name.odb, $message"
}

proc plain {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# Find the first SCD pin behind a net, through buffers
proc first_scan_input {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  puts "make_bad_databases: no SCD found behind [$net getName]"
  exit 1
}

proc nth_scan_flop {block number} {
  global scan_twins
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins] && [incr count] > $number} {
      return $inst
    }
  }
  puts "make_bad_databases: fewer than $number scan flops"
  exit 1
}

# Cut the partition's chain at the SCD of its 1,000th scan flop
set block [load rosario_quad]
set flop [nth_scan_flop $block 1000]
[$flop findITerm SCD] disconnect
save quad_break "SCD of [plain $flop] left open"

# Hang a second scan flop on the first scan net of segment 0
set block [load rosario_quad]
set first [first_scan_input [[$block findBTerm {scan_in[0]}] getNet]]
set flop [nth_scan_flop $block 2000]
set scd [$flop findITerm SCD]
$scd disconnect
$scd connect [$first getNet]
save quad_fork "SCD of [plain $flop] moved beside [plain [$first getInst]]"

# Put an inverter between the top's scan_in[3] and the first partition
set block [load rosario_bie]
set net [[$block findBTerm {scan_in[3]}] getNet]
set sink [[$block findInst u_quad_sw] findITerm {scan_in[3]}]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_inverter]
set inverted [odb::dbNet_create $block fault_inverted]
$sink disconnect
$sink connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
save top_inverted "inverter between scan_in\[3\] and u_quad_sw"

# Add a scan flop on no chain, and the same flop as a spare cell
foreach {name message} {extra_flop "a scan flop on no chain" spare_flop_0 "a spare scan flop"} {
  set block [load rosario_bie]
  odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $name
  save top_$name $message
}
