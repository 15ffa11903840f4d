# Clock trees of clk and ring_clk, with the register files' gated clocks on the register tree

set ::env(STAGE_INPUT) 3_3_place_detail
source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Register file clocks
# Every macro clock pin has a clock gate of its own. The tree builder would give the gates a tree
# of their own, clocked far ahead of the registers, so each gate's clock input leaves the clock
# net before the tree is built and hangs on the register tree afterwards. The pins stay on their
# gates.
set gated_pins {}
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
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set clock_net [$gate_clock getNet]
    if {$clock_net eq "NULL"} {
      error "[$gate getName] has no clock"
    }
    lappend gated_pins $iterm $gate $clock_net
    $gate_clock disconnect
  }
}

# Trees
# Both roots are the clock pins on the west edge.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# Nets of a clock's tree, through its buffers and inverters
proc tree_nets {clock_net} {
  set found {}
  set nets [list $clock_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a point to the nearest pin of a net
proc pin_distance {net x y} {
  set nearest 1e18
  foreach iterm [$net getITerms] {
    lassign [centre_of [[$iterm getInst] getBBox]] pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $nearest
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The registers' mean late arrival, for each clock of a gate
set target_by_net [dict create]
foreach {iterm gate net} $gated_pins {
  set name [$net getName]
  if {[dict exists $target_by_net $name]} {
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [late_arrival $pin]
    }
  }
  dict set target_by_net $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Macro clock buffers and gates
# Each gated pin gets a clock buffer beside it, since the gate is the library's smallest and the
# pin's load would slow its edge past the slew limit, and the gate moves next to the buffer. The
# gate's clock input then hangs on the net of the tree, among those with a pin within reach of
# the gate, where the pin's clock, through gate and buffer, arrives closest to the mean of the
# registers. The levels of one branch lie about 50 ps apart, against the 68 ps that gate and
# buffer add, so the search takes in the neighbouring branches too.
set clock_buffer [lindex $cts_buffers 0]
set tree_nets_by_net [dict create]
foreach {iterm gate net} $gated_pins {
  set name [$net getName]
  if {![dict exists $tree_nets_by_net $name]} {
    dict set tree_nets_by_net $name [tree_nets $net]
  }
}
foreach {iterm gate clock_net} $gated_pins {
  set inst [$iterm getInst]
  set inst_name [$inst getName]
  set pin_name [[$iterm getMTerm] getName]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set target [dict get $target_by_net [$clock_net getName]]

  # Buffer and gate beside the pin
  set macro_pin [get_pins -of_objects [get_cells $inst_name] -filter "name == $pin_name"]
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set outward -1.0
    set edge_x [expr {double([$macro_box xMin]) / $dbu}]
  } else {
    set outward 1.0
    set edge_x [expr {double([$macro_box xMax]) / $dbu}]
  }
  set buffer_x [expr {$edge_x + $outward * ($macro_halo_pin_side + 1.0)}]
  set buffer_y [expr {double($pin_y) / $dbu}]
  set buffer_name [string map {\\ "" [ _ ] _ . _} $inst_name]_${pin_name}
  insert_buffer -buffer_cell $clock_buffer -load_pins $macro_pin -location [list $buffer_x $buffer_y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set gate_x [expr {round(($buffer_x + $outward * $macro_clock_gate_offset) * $dbu)}]
  set gate_y [expr {round($buffer_y * $dbu)}]
  $gate setLocation $gate_x $gate_y
  set gate_clock [$gate findITerm CLK]

  # Tree nets driven within reach
  set best_net "NULL"
  set best_gap 1e18
  foreach net [dict get $tree_nets_by_net [$clock_net getName]] {
    if {[net_driver $net] eq "NULL" || [pin_distance $net $gate_x $gate_y] > $macro_clock_tap_reach * $dbu} {
      continue
    }
    $gate_clock connect $net
    estimate_parasitics -placement
    set gap [expr {abs([late_arrival $macro_pin] - $target)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_net $net
    }
    $gate_clock disconnect
  }
  if {$best_net eq "NULL"} {
    error "no net of the [$clock_net getName] tree within reach of [$gate getName]"
  }
  $gate_clock connect $best_net
  estimate_parasitics -placement
  puts [format "%s/%s: gate %s on %s, late arrival %.1f ps against a mean of %.1f ps" \
    $inst_name $pin_name [$gate getName] [$best_net getName] [late_arrival $macro_pin] $target]
}

# Tree report
estimate_parasitics -placement
report_clock_trees 4_1_cts

# The repair stage reads the constraints afresh behind the tree, so that the port budgets take
# their reference pin from the registers' clock arrival. Read again in this session, the
# referenced input delays would not replace the ones already set.
save_stage 4_1_cts
