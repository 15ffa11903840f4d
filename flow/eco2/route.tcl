# ECO 2: routes the changed nets alone
# The router rips up and moves neighbouring wires when it mends a violation, which would change
# masks that the ECO keeps. So while it runs, every other routed net is held as special wiring,
# shape for shape, which is a fixed obstacle to it. Each held net's own wire is set aside and
# put back afterwards, so the held nets leave the stage exactly as they came in.

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 6_1_edit
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir load.tcl]
source [file join $flow_dir reports.tcl]
file mkdir [file join $::env(LAYOUT_DIR) reports]

set stream [open [stage_path 6_1_edit nets]]
set changed [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set changed $name 1
}
close $stream

# Held nets
set held {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco route: [llength $held] nets held with $shapes shapes, [dict size $changed] nets to route"

# Layers
# M2 to M4 are the lowest that reach every changed pin and that the changed nets already use,
# so their wires and the vias V1 to V3 are the only masks that change.
set eco_layer_min M2
set eco_layer_max M4
set_routing_layers -signal $eco_layer_min-$eco_layer_max -clock $eco_layer_min-$eco_layer_max

global_route -congestion_report_file [report_path eco2_congestion]
detailed_route -output_drc [report_path eco2_route_drc] \
  -bottom_routing_layer $eco_layer_min -top_routing_layer $eco_layer_max
set stream [open [report_path eco2_route_drc]]
set route_violations [regexp -all {violation type} [read $stream]]
close $stream
if {$route_violations > 0} {
  error "$route_violations routing violations are left"
}
set antenna_violations [check_antennas -report_file [report_path eco2_antenna]]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}

# Routed length of each changed net
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "changed net $name is not routed"
  }
  puts [format "eco route: %s %.1f um, %d pins" $name [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}] \
    [llength [$net getITerms]]]
}

# Held nets back as they were
foreach item $held {
  lassign $item net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

save_stage 6_2_route
