# Clock insertion delay and skew of clk at the port registers and the register file clock pins

source [file join [file dirname [info script]] timing_setup.tcl]

set clock [get_clocks clk]
set period [get_property $clock period]

# A register on a port path may sit 5% of the period or 30 ps, whichever is larger, from the
# mean of all clk registers, from which the port budgets count. The register files' clock pins
# are held to the same distance.
set bound [expr {max(0.05 * $period, 30.0)}]

# Latency of a rising clock edge at a pin, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $cell]"
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $high $mean [expr {$high - $low}]]
}

# Registers of clk, without clock gates and register files
set clk_names {}
foreach cell [all_registers -cells -rise_clock $clock] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  dict set clk_names [get_full_name $cell] $cell
}

# Port registers
# Registers that the request inputs reach and that drive the result outputs
set inputs [get_ports {req_valid req_multiplicand* req_multiplier* req_tag* res_ready}]
set outputs [get_ports {req_ready res_valid res_product* res_zero res_exception res_tag*}]
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs enabled] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat -trace_arcs enabled]]
set port_registers {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {[dict exists $clk_names $name] && [lsearch -exact $port_registers $name] < 0} {
    lappend port_registers $name
  }
}
if {[llength $port_registers] == 0} {
  puts "FAIL no registers found on the request and result ports"
  exit 1
}

if {!$clock_tree_built} {
  puts "FAIL no clock tree in [file tail $::env(TIMING_DEF)]: insertion delay and skew cannot be judged"
  exit 1
}

# Latencies
set tree_latency [dict create]
dict for {name cell} $clk_names {
  dict set tree_latency $name [latency [clock_pin $cell]]
}
set port_latency [dict create]
foreach name $port_registers {
  dict set port_latency $name [dict get $tree_latency $name]
}

# Register file clock pins
set macro_latency [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      dict set macro_latency [get_full_name $pin] [latency $pin]
    }
  }
}
if {[dict size $macro_latency] == 0} {
  puts "FAIL no register file clock pins found"
  exit 1
}

# Report
set failures 0
puts [format "clk period %.1f ps, bound %.1f ps from the mean, latency midway between early and late" $period $bound]
puts [format "%-28s %6s %9s %9s %9s %9s" group pins min max mean spread]
foreach {group values} [list "all clk registers" [dict values $tree_latency] "port registers" [dict values $port_latency] "register file clock pins" [dict values $macro_latency]] {
  lassign [summary $values] count low high mean spread
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $group $count $low $high $mean $spread]
}
set tree_mean [lindex [summary [dict values $tree_latency]] 3]

set worst_port ""
set worst_port_gap 0.0
set port_misses {}
dict for {name value} $port_latency {
  set gap [expr {$value - $tree_mean}]
  if {abs($gap) > abs($worst_port_gap)} {
    set worst_port $name
    set worst_port_gap $gap
  }
  if {abs($gap) > $bound} {
    lappend port_misses [format "%s %+.1f" $name $gap]
  }
}
puts [format "port registers: worst %+.1f ps from the register mean at %s, %d beyond the bound" \
  $worst_port_gap $worst_port [llength $port_misses]]
foreach miss [lrange $port_misses 0 9] {
  puts "  $miss"
}
if {[llength $port_misses] > 0} {
  incr failures
}

dict for {pin value} $macro_latency {
  set gap [expr {$value - $tree_mean}]
  set verdict [expr {abs($gap) <= $bound ? "ok" : "beyond the bound"}]
  puts [format "  %-44s %9.1f  %+8.1f from the register mean  %s" $pin $value $gap $verdict]
  if {abs($gap) > $bound} {
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL clock skew at the port registers or register file pins"
  exit 1
}
puts "PASS clock skew at the port registers and register file pins"
