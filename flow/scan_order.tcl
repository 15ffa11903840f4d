# Scan chains re-stitched along the clock tree, so that neighbours on a chain share a leaf

set ::env(STAGE_INPUT) 4_1_cts
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

# The leaf of a flop is the net on its clock pin: a leaf buffer's or a clock gate's output.
proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_crossings {chain} {
  set crossings 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    if {[leaf_net $from] ne [leaf_net $to]} {
      incr crossings
    }
  }
  return $crossings
}

# Nets without a driver and nets without a load, power and ground aside
proc net_faults {} {
  global block
  set undriven 0
  set unloaded 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers == 0} {
      incr undriven
    }
    if {$loads == 0} {
      incr unloaded
    }
  }
  return [list $undriven $unloaded]
}

# Wire of a run of flops {inst x y}, from the flop before it if there is one
proc run_length {previous flops} {
  set length 0
  foreach flop $flops {
    if {$previous ne ""} {
      incr length [expr {abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    set previous $flop
  }
  return $length
}

# Orders a leaf group as a snake of horizontal strips that starts at the group's end nearest
# the flop before it and leaves in the direction of travel
proc order_group {flops eastward previous} {
  set low [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set high [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 2}]]
  set best {}
  set best_length 0
  foreach strips {1 3 5 7} {
    foreach upward {1 0} {
      set rows [lrepeat $strips {}]
      foreach flop $flops {
        set strip [expr {min(($strips * ([lindex $flop 2] - $low)) / ($high - $low + 1), $strips - 1)}]
        if {!$upward} {
          set strip [expr {$strips - 1 - $strip}]
        }
        lset rows $strip [concat [lindex $rows $strip] [list $flop]]
      }
      set order {}
      for {set strip 0} {$strip < $strips} {incr strip} {
        set row [lsort -integer -index 2 [lindex $rows $strip]]
        if {($strip % 2 == 0) == $eastward} {
          lappend order {*}[lsort -integer -index 1 $row]
        } else {
          lappend order {*}[lsort -integer -decreasing -index 1 $row]
        }
      }
      set length [run_length $previous $order]
      if {$best eq "" || $length < $best_length} {
        set best $order
        set best_length $length
      }
    }
  }
  return $best
}

# Orders the flops of one chain by leaf net. The leaf groups run east along the lower half of
# the chain's band and back west along its upper half, so that the chain starts and ends near
# the west edge.
proc order_by_leaf {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [leaf_net [lindex $flop 0]] $flop
  }
  set pieces {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set count [llength $members]
    lappend pieces [list $leaf $members [expr {$x / $count}] [expr {$y / $count}] $count]
  }

  # Halves by the groups' centres, split at the median flop
  set total [llength $flops]
  set below 0
  set half [dict create]
  foreach piece [lsort -integer -index 3 $pieces] {
    set count [lindex $piece 4]
    dict set half [lindex $piece 0] [expr {2 * $below + $count <= $total ? "outward" : "back"}]
    incr below $count
  }

  # The two westmost groups open and close the chain
  if {[llength $pieces] > 1} {
    lassign [lsort -integer -index 2 $pieces] first second
    if {[dict get $half [lindex $first 0]] eq [dict get $half [lindex $second 0]]} {
      dict set half [lindex $second 0] [expr {[dict get $half [lindex $first 0]] eq "outward" ? "back" : "outward"}]
    }
  }

  set chain {}
  set previous ""
  foreach direction {outward back} eastward {1 0} order {-increasing -decreasing} {
    foreach piece [lsort -integer $order -index 2 $pieces] {
      if {[dict get $half [lindex $piece 0]] ne $direction} {
        continue
      }
      set run [order_group [lindex $piece 1] $eastward $previous]
      lappend chain {*}[lmap flop $run {lindex $flop 0}]
      set previous [lindex $run end]
    }
  }
  return $chain
}

lassign [net_faults] undriven_before unloaded_before
set flops [scan_flops]

# Chains from the first placement
set old_hops 0
set old_crossings 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [net_source $net] kind source
  if {$kind eq "inst" && [is_scan_flop $source]} {
    incr old_hops
    if {[leaf_net $source] ne [leaf_net $inst]} {
      incr old_crossings
    }
  }
}
puts [format "chains before: %d flop-to-flop hops, %d of them between leaf nets" $old_hops $old_crossings]

# Core chains
# The clk flops are cut into eight horizontal bands of equal count, taking the leaf groups
# whole from south to north. Only a group that straddles a cut is split, and each of its
# parts stays together on its own chain.
set groups [dict create]
foreach flop [dict get $flops $scan_core_clock] {
  dict lappend groups [leaf_net [lindex $flop 0]] $flop
}
set heights {}
dict for {leaf members} $groups {
  set y 0
  foreach flop $members {
    incr y [lindex $flop 2]
  }
  lappend heights [list $leaf [expr {$y / [llength $members]}]]
}
set core_flops {}
foreach entry [lsort -integer -index 1 $heights] {
  lappend core_flops {*}[lsort -integer -index 2 [dict get $groups [lindex $entry 0]]]
}
set core_count [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set end [expr {($chain + 1) * $core_count / $scan_core_chains}]
  lappend chains [list $chain $scan_core_clock [order_by_leaf [lrange $core_flops $start [expr {$end - 1}]]]]
  set start $end
}

# Ring chain
lappend chains [list $scan_core_chains $scan_ring_clock [order_by_leaf [dict get $flops $scan_ring_clock]]]

# Chain inputs
# After placement each scan_in port feeds the chain through its port buffer.
set chain_inputs [dict create]
foreach entry $chains {
  set index [lindex $entry 0]
  set net [port_net "scan_in\[$index\]"]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  dict set chain_inputs $index $net
}

# Old links off
# Every net that loses a load is kept by name for the sweep below.
set loose {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend loose [[$si getNet] getName]
    $si disconnect
  }
}
foreach entry $chains {
  set index [lindex $entry 0]
  set out_net [port_net "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend loose [[$input getNet] getName]
      $input disconnect
    }
  } else {
    lappend loose [$out_net getName]
    [$block findBTerm "scan_out\[$index\]"] disconnect
  }
}

# Stitching
# SDFH captures the inverse of SI, so the chain inverts at every flop.
set die_west [[$block getDieArea] xMin]
set total_hops 0
set total_crossings 0
foreach entry $chains {
  lassign $entry index clock chain
  set chain [end_off_synchronizer $chain $clock]

  set previous [dict get $chain_inputs $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_scan_out $index $previous

  set length [run_length "" [lmap inst $chain {concat $inst [centre $inst]}]]
  set hops [expr {[llength $chain] - 1}]
  set crossings [leaf_crossings $chain]
  incr total_hops $hops
  incr total_crossings $crossings
  puts [format "chain %d on %s: %d flops, %d hops of %.0f um, %d between leaf nets, ends %.1f and %.1f um from the west edge" \
    $index $clock [llength $chain] $hops [expr {double($length) / $dbu}] $crossings \
    [expr {double([lindex [centre [lindex $chain 0]] 0] - $die_west) / $dbu}] \
    [expr {double([lindex [centre [lindex $chain end]] 0] - $die_west) / $dbu}]]
}
puts [format "chains after: %d flop-to-flop hops, %d of them between leaf nets" $total_hops $total_crossings]

# Nets left without loads
# A net that lost its only load goes, and so does a buffer or inverter that drove an old link
# alone, such as the old buffer in front of a scan_out port buffer. A flop output left
# without loads is disconnected.
set removed_cells 0
set removed_nets 0
while {[llength $loose] > 0} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend loose [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    } else {
      $driver disconnect
    }
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "removed $removed_cells buffers and inverters and $removed_nets nets of the old links"

# Netlist check
lassign [net_faults] undriven unloaded
puts "nets without a driver: $undriven (before $undriven_before), without a load: $unloaded (before $unloaded_before)"
if {$undriven > $undriven_before || $unloaded > $unloaded_before} {
  error "the new chains left nets without a driver or a load"
}

save_stage 4_2_scan_order
