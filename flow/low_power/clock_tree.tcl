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
# Every macro clock pin has a clock gate of its own. Left on clk, a gate would be one more sink of
# the tree and its pin would land a gate and a buffer after the registers, so each gate's clock
# input leaves the net before the tree is built and hangs on the tree afterwards, where its pin
# lands on the registers' mean. The pins stay on their gates.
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

# Late arrival at the slow corner and early arrival at the fast one
proc arrivals {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# The registers' mean arrival at the slow and the fast corner
proc register_means {clock_name} {
  set late {}
  set early {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      lassign [arrivals $pin] slow fast
      lappend late $slow
      lappend early $fast
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

# The mean fast-corner arrival of the registers that launch into a macro port's input pins
proc launch_mean {inst_name pin_patterns} {
  set sinks {}
  foreach pattern $pin_patterns {
    lappend sinks {*}[get_pins -of_objects [get_cells $inst_name] -filter "name =~ $pattern"]
  }
  set early {}
  foreach pin [get_fanin -to $sinks -startpoints_only -flat] {
    if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      lappend early [lindex [arrivals $pin] 1]
    }
  }
  if {[llength $early] == 0} {
    error "no register launches into $inst_name $pin_patterns"
  }
  return [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}

# Macro clock buffers and gates
# Each gated pin gets a clock buffer beside it, since the gate is the library's smallest and the
# pin's load would slow its edge past the slew limit, and the gate moves next to the buffer.
set placed_pins {}
foreach {iterm gate clock_net} $gated_pins {
  set inst [$iterm getInst]
  set inst_name [$inst getName]
  set pin_name [[$iterm getMTerm] getName]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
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
  set macro_pin [get_pins -of_objects [get_cells $inst_name] -filter "name == $pin_name"]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $macro_pin -location [list $buffer_x $buffer_y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  $gate setLocation [expr {round(($buffer_x + $outward * $macro_clock_gate_offset) * $dbu)}] [expr {round($buffer_y * $dbu)}]
  lappend placed_pins $macro_pin $gate $clock_net
}

# Clock taps
# A gate's clock input hangs on the net of the tree, among those with a pin within reach of the
# gate, where the pin's clock, through gate and buffer, arrives closest to the mean of the
# registers at the fast corner, where the macro's input hold binds, and within the clock check's
# bound of the mean at the slow one. With macro_clock_tap_aim set to launch, the fast corner's aim
# is the mean of the registers that launch into the port's inputs instead, so that the pin does
# not trail them. The levels of one branch lie about 50 ps apart,
# against the 68 ps that gate and buffer add, so the search takes in the neighbouring branches
# too. A tap's wire slows the net that it joins, so each later pass takes every gate off its tap
# in turn and searches again with all the others in place.
set tree_nets_by_net [dict create]
foreach {macro_pin gate clock_net} $placed_pins {
  set name [$clock_net getName]
  if {![dict exists $tree_nets_by_net $name]} {
    dict set tree_nets_by_net $name [tree_nets $clock_net]
  }
}
set slow_bound [expr {max(0.05 * [get_property [get_clocks clk] period], 30.0)}]
for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
  foreach {macro_pin gate clock_net} $placed_pins {
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne "NULL"} {
      $gate_clock disconnect
    }
    estimate_parasitics -placement
    lassign [register_means [$clock_net getName]] slow_target fast_target
    if {[info exists macro_clock_tap_aim] && $macro_clock_tap_aim eq "launch"} {
      set inputs [dict get {wclk {wdata_in* waddr_in* wen_in} rclk {raddr_in* ren_in}} [get_property $macro_pin lib_pin_name]]
      set fast_target [launch_mean [get_name [get_property $macro_pin instance]] $inputs]
    }
    lassign [centre_of [$gate getBBox]] gate_x gate_y

    set best_net "NULL"
    set best_gap 1e18
    foreach net [dict get $tree_nets_by_net [$clock_net getName]] {
      if {[net_driver $net] eq "NULL" || [pin_distance $net $gate_x $gate_y] > $macro_clock_tap_reach * $dbu} {
        continue
      }
      $gate_clock connect $net
      estimate_parasitics -placement
      lassign [arrivals $macro_pin] slow fast
      set gap [expr {abs($fast - $fast_target)}]
      if {$gap < $best_gap && abs($slow - $slow_target) <= $slow_bound} {
        set best_gap $gap
        set best_net $net
      }
      $gate_clock disconnect
    }
    if {$best_net eq "NULL"} {
      error "no net of the [$clock_net getName] tree within reach of [$gate getName]"
    }
    set tap_distance [expr {[pin_distance $best_net $gate_x $gate_y] / double($dbu)}]
    $gate_clock connect $best_net
    estimate_parasitics -placement
    lassign [arrivals $macro_pin] slow fast
    puts [format "pass %d, %s: gate on %s, %.1f um away, arrival %.1f ps at the slow corner and %.1f ps at the fast one, against means of %.1f and %.1f ps" \
      $pass [get_full_name $macro_pin] [$best_net getName] $tap_distance \
      $slow $fast $slow_target $fast_target]
  }
}

# Tree report
estimate_parasitics -placement
report_clock_trees 4_1_cts

# The repair stage reads the constraints afresh behind the tree, so that the port budgets take
# their reference pin from the registers' clock arrival. Read again in this session, the
# referenced input delays would not replace the ones already set.
save_stage 4_1_cts
