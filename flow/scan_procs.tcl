# Scan chain procedures shared by the stitch and the reorder stages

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

proc is_scan_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# Scan flops of each scan clock, as {inst x y} in database order
proc scan_flops {} {
  global block scan_core_clock scan_ring_clock
  set flops [dict create $scan_core_clock {} $scan_ring_clock {}]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [clock_port $inst]
    if {![dict exists $flops $clock]} {
      error "scan flop [$inst getName] on clock $clock"
    }
    lassign [centre $inst] x y
    dict lappend flops $clock [list $inst $x $y]
  }
  return $flops
}

# A synchronizer's first stage never ends a chain: the flop nearest the end that is not one
# moves to the end.
proc end_off_synchronizer {flops clock} {
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [first_sync_stage [lindex $flops $last] $clock]} {
    incr last -1
  }
  return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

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

proc net_driver {net} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

# Drives scan_out of a chain from the chain's last net, through the port buffer if there is
# one. Before the port buffers the RTL ties scan_out low, and the tie is cut off.
proc connect_scan_out {index net} {
  global block
  set out_net [port_net "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    [$block findBTerm "scan_out\[$index\]"] connect $net
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
}
