# ECO 2 on the derivative's routed database: the netlist edits
# Spare gates from the committed list take on both functions. Only their inputs, their outputs
# and the moved loads change connection; no cell is added, removed, resized or moved. The route
# stage reroutes the nets listed here and nothing else.

set ::clock_tree_built 1
set ::env(STAGE_INPUT) start
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir load.tcl]
source [file join $flow_dir scan_procs.tcl]
source $::env(SPARES_USED)

set changed_nets [dict create]

# Used spares by function
set spare_of [dict create]
foreach {name function} $spares_used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name is not in the database"
  }
  if {[regexp {^(SDF|ICG|TIE)} [[$inst getMaster] getName]]} {
    error "spare $name is a flop, clock gate or tie cell, not a gate"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "spare $name already drives [[$iterm getNet] getName]"
    }
  }
  dict set spare_of $function $inst
}

# Lifts dont_touch from the spare and from its tie net, and nothing else
proc take_spare {function} {
  global spare_of
  if {![dict exists $spare_of $function]} {
    error "no spare listed for $function"
  }
  set inst [dict get $spare_of $function]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {_tie_lo$} [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  return $inst
}

proc only_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc pin_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no input on [$net getName]"
}

proc new_net {name} {
  global block changed_nets
  if {[$block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  dict set changed_nets $name 1
  return $net
}

proc connect {inst pin net} {
  global changed_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name none
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set changed_nets $old_name 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
  puts "eco connect: [$inst getName]/$pin from $old_name to [$net getName]"
}

# Change A, products in the job counter
# The counter's clock gate is enabled by a NAND2 of delivered_seen's QN and the synchronized
# reset. Its delivered_seen input moves to NAND2(delivered_seen, not exception_seen), so the
# enable becomes (delivered_seen & ~exception_seen) | reset.
set jobs_gate [only_inst {^u_counters\.u_jobs_gate\.}]
set jobs_enable [[$jobs_gate findITerm ENA] getNet]
set enable_gate [[net_driver $jobs_enable] getInst]
if {![regexp {^NAND2x} [[$enable_gate getMaster] getName]]} {
  error "the job counter's gate enable comes from [[$enable_gate getMaster] getName], not a NAND2"
}
set delivered_qn [output_net [only_inst {^u_counters\.delivered_seen}]]
set exception_qn [output_net [only_inst {^u_counters\.exception_seen}]]
set moved_pin [pin_on $enable_gate $delivered_qn]
puts "eco change A: [$enable_gate getName]/$moved_pin drives [$jobs_enable getName] to [$jobs_gate getName]"

set delivered_inverter [take_spare delivered]
set product_gate [take_spare product_n]
set delivered_net [new_net eco2_delivered]
set product_net [new_net eco2_product_n]
connect $delivered_inverter A $delivered_qn
connect $delivered_inverter Y $delivered_net
connect $product_gate A $delivered_net
connect $product_gate B $exception_qn
connect $product_gate Y $product_net
connect $enable_gate $moved_pin $product_net

# Change B, no update that disables every lane
# The five enable flops share one select, an AO21 whose AND term is the buffered ring_update and
# the inverted ring_capture, ORed with the ring reset. The AND term gains any of ring bits 4:0,
# made from the bits' QN outputs as NAND2, NAND2, NOR2 and a NAND2 of the OAI22 with one input of
# each pair left on the tie. The AO22 with its second pair left on the tie is the AND, on the
# capture leg, because the update net runs up to M5 and moving its load would reroute it there.
set port_loads [[port_net ring_update] getITerms]
if {[llength $port_loads] != 1 || ![regexp {^BUFx} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "ring_update does not drive one input buffer"
}
set update_net [output_net [[lindex $port_loads 0] getInst]]
set select ""
foreach iterm [$update_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^AO21x} [[$inst getMaster] getName]]} {
    if {$select ne ""} {
      error "two AO21 cells on [$update_net getName]"
    }
    set select $inst
  }
}
if {$select eq ""} {
  error "no AO21 select on [$update_net getName]"
}
set update_pin [pin_on $select $update_net]
set capture_pin [expr {$update_pin eq "A1" ? "A2" : "A1"}]
set capture_net [[$select findITerm $capture_pin] getNet]
lassign [net_source $capture_net] kind source
set capture_driver [[net_driver $capture_net] getInst]
if {$kind ne "port" || $source ne "ring_capture" || ![regexp {^INVx} [[$capture_driver getMaster] getName]]} {
  error "[$select getName]/$capture_pin is not the inverted ring_capture"
}

# The select must reach the D input of every enable flop within three gates
set select_net [output_net $select]
set reached [dict create]
set nets [list $select_net]
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^u_ring\.lane_enable} [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        dict set reached [$inst getName] 1
      } elseif {![regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend next [output_net $inst]
      }
    }
  }
  set nets $next
}
if {[dict size $reached] != 5} {
  error "[$select getName] reaches [dict size $reached] enable flops, not 5"
}
puts "eco change B: [$select getName] selects the five enable flops, [$select getName]/$capture_pin takes the AND"

set ring_qn {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend ring_qn [output_net [only_inst "^u_ring\\.ring_data\\\\\\\[$bit\\\\\\\]"]]
}

set low_gate [take_spare enables_1_0]
set middle_gate [take_spare enables_3_2]
set clear_gate [take_spare enables_3_0_clear]
set any_gate [take_spare enables_any]
set update_gate [take_spare update_any]
set low_net [new_net eco2_enables_1_0]
set middle_net [new_net eco2_enables_3_2]
set clear_net [new_net eco2_enables_3_0_clear]
set any_net [new_net eco2_enables_any]
set update_any_net [new_net eco2_update_any]
connect $low_gate A [lindex $ring_qn 0]
connect $low_gate B [lindex $ring_qn 1]
connect $low_gate Y $low_net
connect $middle_gate A [lindex $ring_qn 2]
connect $middle_gate B [lindex $ring_qn 3]
connect $middle_gate Y $middle_net
connect $clear_gate A $low_net
connect $clear_gate B $middle_net
connect $clear_gate Y $clear_net
connect $any_gate A1 $clear_net
connect $any_gate B1 [lindex $ring_qn 4]
connect $any_gate Y $any_net
connect $update_gate A1 $capture_net
connect $update_gate A2 $any_net
connect $update_gate Y $update_any_net
connect $select $capture_pin $update_any_net

# The tie nets keep holding the other spares
foreach name [dict keys $changed_nets] {
  if {[regexp {_tie_lo$} $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# Changed nets for the route stage
set stream [open [stage_path 6_1_edit nets] w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream $name
}
close $stream
puts "eco: [expr {[llength $spares_used] / 2}] spares used, [dict size $changed_nets] nets changed"

save_stage 6_1_edit
