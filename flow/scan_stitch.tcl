# Scan chains stitched by location: eight on clk, one on ring_clk

set ::env(STAGE_INPUT) 3_1_place_global
source [file join [file dirname [info script]] load.tcl]

# Follows a net back through buffers, inverters and clock gates to a port or a register
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list inst $inst]
  }
}

proc clock_port {inst} {
  lassign [net_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port"} {
    error "clock of [$inst getName] does not come from a port"
  }
  return $source
}

# A synchronizer's first stage takes its data straight from a register of the other clock
proc first_sync_stage {inst clock} {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind ne "inst"} {
    return 0
  }
  set clock_pin [$source findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  return [expr {[clock_port $source] ne $clock}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  lassign [centre $inst] x y
  if {$clock eq $scan_core_clock} {
    lappend core_flops [list $inst $x $y]
  } elseif {$clock eq $scan_ring_clock} {
    lappend ring_flops [list $inst $x $y]
  } else {
    error "scan flop [$inst getName] on clock $clock"
  }
}

# Orders a band of flops out along its lower half and back along its upper half, so that the
# chain starts and ends near the west edge
proc order_band {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  set chain {}
  foreach flop [concat $outward $back] {
    lappend chain [lindex $flop 0]
  }
  return $chain
}

# Core chains
# The clk flops are cut into eight horizontal bands of equal count.
set core_flops [lsort -integer -index 2 $core_flops]
set core_count [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set end [expr {($chain + 1) * $core_count / $scan_core_chains}]
  lappend chains [list $chain $scan_core_clock [order_band [lrange $core_flops $start [expr {$end - 1}]]]]
  set start $end
}

# Ring chain
lappend chains [list $scan_core_chains $scan_ring_clock [order_band $ring_flops]]

# Stitching
# SDFH captures the inverse of SI, so the chain inverts at every flop.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

foreach entry $chains {
  lassign $entry index clock flops

  # A synchronizer's first stage never ends a chain: the flop nearest the end that is not one
  # moves to the end.
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [first_sync_stage [lindex $flops $last] $clock]} {
    incr last -1
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, through the port buffer if there is one
  set out_net [port_net "scan_out\[$index\]"]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  puts [format "chain %d on %s: %d flops" $index $clock [llength $flops]]
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}

save_stage 3_2_scan_stitch
