# Clock trees of clk and ring_clk, with the register files' clocks on the register tree

set ::env(STAGE_INPUT) 3_3_place_detail
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

# Register file clocks
# The tree builder gives macros a tree of their own, which clocked them far ahead of the
# registers around them. Their clock pins therefore leave the clock net before the tree is
# built and hang on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin_name $macro_clock_pin_names {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin_name has no clock"
    }
    lappend macro_clock_pins $iterm $net
    $iterm disconnect
  }
}

# Trees
# Both roots are the clock pins on the west edge.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# Nets of a clock's tree that drive register clock pins with no clock gate on the way
proc register_leaf_nets {clock_net} {
  set leaves {}
  set nets [list $clock_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Register leaves and the registers' mean late arrival, for each macro clock net
set leaves_by_net [dict create]
set target_by_net [dict create]
foreach {iterm net} $macro_clock_pins {
  set name [$net getName]
  if {[dict exists $leaves_by_net $name]} {
    continue
  }
  dict set leaves_by_net $name [register_leaf_nets $net]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [late_arrival $pin]
    }
  }
  dict set target_by_net $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Macro clock buffers
# Each macro gets a buffer of its own beside its clock pins. It hangs on the branch of the
# nearest register leaf, at the level of that branch where the macro's clock arrives closest
# to the mean of the registers.
set macro_pins_by_inst [dict create]
foreach {iterm net} $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm $net
}
dict for {inst_name pins} $macro_pins_by_inst {
  set inst [$block findInst $inst_name]
  lassign $pins first_pin clock_net
  lassign [centre_of [$first_pin getBBox]] pin_x pin_y
  set target [dict get $target_by_net [$clock_net getName]]

  # Nearest register leaf
  set nearest "NULL"
  set nearest_distance 1e18
  foreach leaf [dict get $leaves_by_net [$clock_net getName]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre_of [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no register leaf of [$clock_net getName] for $inst_name"
  }

  # Buffer beside the pins, first on the leaf net
  set leaf_net [$nearest getNet]
  set load_pins {}
  foreach {iterm net} $pins {
    $iterm connect $leaf_net
    lappend load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
  }
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set buffer_x [expr {double([$macro_box xMin]) / $dbu - $macro_halo_pin_side - 1.0}]
  } else {
    set buffer_x [expr {double([$macro_box xMax]) / $dbu + $macro_halo_pin_side + 1.0}]
  }
  set buffer_y [expr {double($pin_y) / $dbu}]
  set buffer_name [string map {\\ "" [ _ ] _ . _} $inst_name]_clock
  set buffer [insert_buffer -buffer_cell [[[$nearest getInst] getMaster] getName] -load_pins $load_pins \
    -location [list $buffer_x $buffer_y] -buffer_name $buffer_name -net_name ${buffer_name}_net]
  set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]
  set macro_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$first_pin getMTerm] getName]"]

  # Levels of the branch, from the leaf net up to the root
  set best_net $leaf_net
  set best_gap 1e18
  set net $leaf_net
  while {$net ne "NULL"} {
    $buffer_input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([late_arrival $macro_pin] - $target)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_net $net
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  $buffer_input connect $best_net
  estimate_parasitics -placement
  puts [format "%s: clock buffer on %s, late arrival %.1f ps against a mean of %.1f ps" \
    $inst_name [$best_net getName] [late_arrival $macro_pin] $target]
}

# Tree report
estimate_parasitics -placement
report_clock_trees 4_1_cts

# The repair stage reads the constraints afresh behind the tree, so that the port budgets take
# their reference pin from the registers' clock arrival. Read again in this session, the
# referenced input delays would not replace the ones already set.
save_stage 4_1_cts
