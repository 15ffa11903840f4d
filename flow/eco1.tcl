# ECO 1 on the routed database of release 1.0: the lane of the last product
# The patch comes from the compare of the patched RTL's synthesis with the release netlist. No start
# cell moves.

set ::clock_tree_built 1
set ::env(STAGE_INPUT) start
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]
source $::env(ECO_PATCH)

set db [ord::get_db]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Start figures
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# Nets of the patch
# A name that the release uses must already exist there; a new name gets a new net.
set touched_nets [dict create]

proc patch_net {name} {
  global block touched_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $name]} {
      error "net $name of the patch is not in the release database"
    }
    set net [odb::dbNet_create $block $name]
  }
  dict set touched_nets [$net getName] 1
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# Gates
set new_insts {}
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pair $pins {
    lassign $pair pin net_name
    connect_pin $inst $pin [patch_net $net_name]
  }
  lappend new_insts $inst
}

# Registers
# Each becomes the scan flop of its drive strength, like every other register of the block.
set new_flops {}
foreach register $eco_registers {
  lassign $register name master_name clock pins
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "register $name of $master_name has no scan flop"
  }
  # Brackets in a register's name are escaped in the database, as the netlist reader stores them
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pair $pins {
    lassign $pair pin net_name
    connect_pin $inst $pin [patch_net $net_name]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
}

# Changed registers
foreach item $eco_reconnect {
  lassign $item name pin net_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the release database"
  }
  connect_pin $inst $pin [patch_net $net_name]
}

# Swept gates
# Their outputs must have lost every load, and their nets go with them.
set swept_insts {}
foreach name $eco_swept {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swept gate $name is not in the release database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict set touched_nets [$net getName] 1
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      error "swept gate $name still drives [$net getName]"
    }
  }
  lappend swept_insts $name
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# Clock pins
# A new flop hangs on the clock tree leaf of the nearest flop behind the same clock gate, or
# behind no gate for the free-running clock.
proc gate_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      return "gate [$inst getName]"
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [centre $inst] x y
  dict lappend leaves [gate_of $clock_net] [list $x $y $clock_net]
}

proc nearest {x y candidates} {
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Places
# Each new cell goes to the mean place of the placed cells that it connects to, clock and scan
# enable aside, and later cells see the earlier ones. The legalizer then finds free sites.
proc connected_places {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [centre $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_insts
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    lassign [connected_places $inst $placed] xs ys
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "no placed neighbour for [join [lmap inst $still {$inst getName}]]"
  }
  set waiting $still
}

foreach item $new_flops {
  lassign $item inst clock
  lassign [centre $inst] x y
  set key [join $clock]
  if {![dict exists $leaves $key]} {
    error "no flop of the release behind $key"
  }
  set leaf [nearest $x $y [dict get $leaves $key]]
  connect_pin $inst CLK [lindex $leaf 2]
  puts "eco clock: [$inst getName] on [[lindex $leaf 2] getName] ($key)"
}

# Scan
# Each new flop goes into a chain just ahead of the nearest scan flop on its clock: it takes
# over that flop's scan input and feeds it from its own output. The chains stay balanced, so a
# chain takes a new flop only while it is shorter than its share of the clock's flops. Chains
# never mix clocks, and no chain ends anew.
proc next_on_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return "port"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return "none"
}

set chain_of [dict create]
set chain_length [dict create]
set chain_clock [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  while {1} {
    set inst [next_on_chain $net]
    if {$inst in {port none}} {
      break
    }
    dict set chain_of [$inst getName] $chain
    dict set chain_clock $chain [clock_port $inst]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_length $chain $length
  puts "eco scan: chain $chain of [dict get $chain_clock $chain] holds $length flops"
}

# Balanced: a clock's chains end with lengths of its share, rounded down, and as many one longer
# as the remainder gives.
foreach item $new_flops {
  dict incr clock_flops [clock_port [lindex $item 0]]
}
dict for {chain length} $chain_length {
  dict incr clock_flops [dict get $chain_clock $chain] $length
  dict incr clock_chains [dict get $chain_clock $chain]
}

proc chain_has_room {chain} {
  global chain_length chain_clock clock_flops clock_chains
  set clock [dict get $chain_clock $chain]
  set share [expr {[dict get $clock_flops $clock] / [dict get $clock_chains $clock]}]
  set longer [expr {[dict get $clock_flops $clock] % [dict get $clock_chains $clock]}]
  set length [dict get $chain_length $chain]
  if {$length < $share} {
    return 1
  }
  set at_longer 0
  dict for {other other_length} $chain_length {
    if {[dict get $chain_clock $other] eq $clock && $other_length > $share} {
      incr at_longer
    }
  }
  return [expr {$length == $share && $at_longer < $longer}]
}

set chain_members [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  if {![dict exists $chain_of [$inst getName]]} {
    error "scan flop [$inst getName] is on no chain"
  }
  lassign [centre $inst] x y
  dict lappend chain_members [dict get $chain_of [$inst getName]] [list $x $y $inst]
}
foreach item $new_flops {
  set inst [lindex $item 0]
  set clock [clock_port $inst]
  lassign [centre $inst] x y
  set candidates {}
  dict for {chain members} $chain_members {
    if {[dict get $chain_clock $chain] eq $clock && [chain_has_room $chain]} {
      lappend candidates {*}[lmap member $members {linsert $member end $chain}]
    }
  }
  lassign [nearest $x $y $candidates] next_x next_y next chain
  set scan_net [[$next findITerm SI] getNet]
  set enable_net [[$next findITerm SE] getNet]
  set output_net [[$inst findITerm QN] getNet]
  connect_pin $inst SI $scan_net
  connect_pin $inst SE $enable_net
  connect_pin $next SI $output_net
  dict lappend chain_members $chain [list $x $y $inst]
  dict incr chain_length $chain
  puts [format "eco scan: %s ahead of %s on chain %d, %.1f um away" [$inst getName] [$next getName] $chain \
    [expr {(abs($next_x - $x) + abs($next_y - $y)) / double($dbu)}]]
}
dict for {chain length} $chain_length {
  puts "eco scan: chain $chain now holds $length flops"
}

# Legalization
# Every start cell is locked, so that only the new cells move to free sites.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
proc unlock_start_cells {} {
  global block start_insts
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
      $inst setPlacementStatus [dict get $start_insts $name]
    }
  }
}
unlock_start_cells
foreach inst $new_insts {
  puts [format "eco place: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# Routes of the touched nets
proc destroy_wires {} {
  global block touched_nets
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires
global_route -end_incremental -congestion_report_file [report_path eco1_congestion]
estimate_parasitics -global_routing
report_stage_timing eco1_placed

# Repair on the touched nets alone
# Every other net and every start cell is held, so that hold and slew repair can only buffer
# the nets that the ECO touched.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets [$net getName]
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    lappend held_insts [$inst getName]
  }
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 1
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
unlock_start_cells
check_placement -verbose

foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
destroy_wires
global_route -end_incremental -congestion_report_file [report_path eco1_congestion]
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 0
}
estimate_parasitics -global_routing
report_stage_timing eco1_repaired

# Detailed route
detailed_route -output_drc [report_path eco1_route_drc] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max
set route_violations [detailed_route -check_only]
if {$route_violations > 0} {
  error "$route_violations routing violations are left"
}
set antenna_violations [check_antennas -report_file [report_path eco1_antenna]]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}

# Fillers and the final database
filler_placement $filler_cells
global_connect
check_placement -verbose

# Change figures
set added 0
set removed [llength $swept_insts]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $start_insts [$inst getName]] && ![regexp {^FILLER} $master_name]} {
    incr added
  }
}
set stream [open [report_path eco1_changes] w]
puts $stream "cells added $added"
puts $stream "cells removed $removed"
puts $stream "nets touched [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
  puts $stream "  net $name"
}
close $stream
puts "eco: $added cells added, $removed removed, [dict size $touched_nets] nets touched"

save_stage 6_final
write_verilog -remove_cells $filler_cells [stage_path 6_final v]

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage_timing 6_final
