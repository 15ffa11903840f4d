# Power grid of the compact derivative: M1 and M2 rails, M9 straps placed from the row segments
# beside the macros, M8 straps, stacked vias down to the rails and the macros, then the signal pins

set ::env(STAGE_INPUT) 2_1_floorplan
source [file join [file dirname [info script]] .. load.tcl]

set stack_cut_pitch 0.078
set strap_cut_pitch 0.114

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The grid is built in three passes. A via stack only passes a layer of its own grid where
# that grid has a strap, so straps on M8 would cut the rail stacks to M9. Each pass takes the
# wires of the earlier ones as given.
# The default via arrays put V6 cuts 34 nm apart, where the rules want 45, and break the
# wire rules of the GDS between the M8 and M9 straps, so both get a wider cut pitch.

# Macro straps
# The macro supply pins run east-west on M4. Two M9 straps of each rail cross every macro,
# with stacked vias down to the pins. Straps closer than 1 um to the high macro's west edge,
# where the pair abuts, are dropped, so the set starts 1 um in.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name macros -macro -cells [list $macro_master] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M9 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
set macro_connect_options {}
if {[llength $macro_stack_excluded_vias] > 0} {
  lappend macro_connect_options -dont_use_vias "^([join $macro_stack_excluded_vias |])\$"
}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch $stack_cut_pitch \
  {*}$macro_connect_options
pdngen -skip_trim -dont_add_pins
pdngen -reset

# M9 straps
# In a 35 um lane the row segments beside a macro pair are about 6 um wide, and a regular pitch
# crosses some of them with one rail only, which leaves the other rail of those rows unfed.
# The straps therefore alternate between ground and power from west to east, from 4 um to
# 5.4 um apart, so that each rail keeps a pitch of at most 10.8 um, and every segment holds two
# neighbouring straps, one of each rail. Between the segments, over the macros, the straps end
# at the macros. Straps closer than 4 um lost the second one in the grid generator.
set core [$block getCoreArea]
set segment_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set macro_box [$inst getBBox]
    if {[$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
      lappend segment_list [list [$box xMin] [$box xMax]]
      break
    }
  }
}
set segment_list [lsort -unique -integer -index 0 $segment_list]
if {[llength $segment_list] == 0} {
  error "no row segment beside the macros"
}

# Strap centres, in database units, on the site grid
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set min_step [expr {round($strap_min_spacing * $dbu)}]
set max_step [expr {round($strap_max_spacing / 2.0 * $dbu)}]
set inset [expr {round(($strap_width / 2.0 + $strap_edge_clearance) * $dbu)}]
proc on_sites {x} {
  global site_width_dbu core
  return [expr {[$core xMin] + ($x - [$core xMin]) / $site_width_dbu * $site_width_dbu}]
}

# The next centre east of x that leaves a whole number of steps from x, each within the limits
proc reachable {from x} {
  global min_step max_step
  set distance [expr {$x - $from}]
  set steps [expr {max(1, int(ceil(double($distance) / $max_step)))}]
  return [expr {$distance >= $steps * $min_step}]
}

# The first segment's first strap, with any others west of it
lassign [lindex $segment_list 0] left right
set first [on_sites [expr {$left + $inset + $site_width_dbu - 1}]]
set centres [list $first]
while {[lindex $centres 0] - $max_step >= [$core xMin] + $inset} {
  set centres [linsert $centres 0 [on_sites [expr {[lindex $centres 0] - $max_step}]]]
}

foreach segment $segment_list {
  lassign $segment left right
  set window_left [expr {$left + $inset}]
  set window_right [expr {$right - $inset}]
  set last [lindex $centres end]
  if {$last >= $window_left} {
    set target [expr {$last + $min_step}]
  } else {
    set target [on_sites [expr {$window_left + $site_width_dbu - 1}]]
    while {![reachable $last $target]} {
      incr target $site_width_dbu
    }
    set steps [expr {int(ceil(double($target - $last) / $max_step))}]
    for {set step 1} {$step < $steps} {incr step} {
      lappend centres [on_sites [expr {$last + ($target - $last) * $step / $steps}]]
    }
    lappend centres $target
    set target [expr {$target + $min_step}]
  }
  if {$target > $window_right} {
    error [format "row segment %.3f to %.3f um is too narrow for a strap of each rail" \
      [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }
  lappend centres [on_sites [expr {min($window_right, [lindex $centres end] + $max_step)}]]
  while {[lindex $centres end] + $max_step <= $window_right} {
    lappend centres [on_sites [expr {[lindex $centres end] + $max_step}]]
  }
}
set east_limit [expr {[$core xMax] - $inset}]
while {[lindex $centres end] + $min_step <= $east_limit} {
  lappend centres [on_sites [expr {min($east_limit, [lindex $centres end] + $max_step)}]]
}

set strap_positions {}
set index 0
foreach centre $centres {
  lappend strap_positions [list [expr {$index % 2 == 0 ? "VSS" : "VDD"}] [expr {double($centre - [$core xMin]) / $dbu}]]
  incr index
}
puts [format "M9 straps: %d row segments beside the macros, %d straps" [llength $segment_list] [llength $centres]]

# Rails and M9 straps
# The rail stacks are two cuts wide, so that they block few M3, M5 and M7 tracks.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# The grid generator centres a strap on its offset but refuses one whose offset and width
# together pass the core's east edge, so such a strap is made as the second of a pair with the
# rail's strap before it.
set core_width_um [expr {double([$core dx]) / $dbu}]
set previous [dict create]
set definitions {}
foreach strap $strap_positions {
  lassign $strap net_name x
  if {$x + $strap_width > $core_width_um && [dict exists $previous $net_name]} {
    set index [dict get $previous $net_name]
    lassign [lindex $definitions $index] - first
    lset definitions $index [list $net_name $first [expr {$x - $first}] 2]
  } else {
    dict set previous $net_name [llength $definitions]
    lappend definitions [list $net_name $x $core_width_um 1]
  }
}
foreach definition $definitions {
  lassign $definition net_name x pitch count
  add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $pitch \
    -offset $x -number_of_straps $count -nets $net_name
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $stack_cut_pitch
pdngen -dont_add_pins
pdngen -reset

# M8 straps
# Each lies on a rail of its own net: ground straps on even row boundaries, power straps on
# odd ones. Over a macro a strap must also clear the stacked vias on the macro's M4 supply
# pins of the other net, so each net's row within one pitch is the one whose straps keep the
# largest distance to those pins.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set pitch_rows [expr {round($strap_pitch / $row_height)}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]

set pin_centres [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} {
    continue
  }
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$inst getOrient] in {MX R180}} {
          set y [expr {[$master getHeight] - $y}]
        }
        dict lappend pin_centres $net_name [expr {([lindex [$inst getLocation] 1] + $y) / $dbu}]
      }
    }
  }
}

# Row of the first strap of a net, and its distance to the nearest pin of the other net
proc best_strap_row {first_row other_pins} {
  global pitch_rows row_height core_bottom core_top
  set best_row -1
  set best_clearance -1
  for {set row $first_row} {$row < $pitch_rows} {incr row 2} {
    set clearance 1e9
    for {set y [expr {$core_bottom + $row * $row_height}]} {$y < $core_top} {set y [expr {$y + $pitch_rows * $row_height}]} {
      foreach centre $other_pins {
        set clearance [expr {min($clearance, abs($centre - $y))}]
      }
    }
    if {$clearance > $best_clearance + 1e-6} {
      set best_clearance $clearance
      set best_row $row
    }
  }
  return [list $best_row $best_clearance]
}

lassign [best_strap_row 0 [dict get $pin_centres VDD]] ground_row ground_clearance
lassign [best_strap_row 1 [dict get $pin_centres VSS]] power_row power_clearance
set m8_offset [expr {$ground_row * $row_height}]
set m8_spacing [expr {(($power_row - $ground_row + $pitch_rows) % $pitch_rows) * $row_height - $m8_width}]
puts [format "M8 straps: ground from row %d, %.3f um from the macros' VDD pins; power from row %d, %.3f um from their VSS pins" \
  $ground_row $ground_clearance $power_row $power_clearance]
if {min($ground_clearance, $power_clearance) < $m8_min_via_clearance} {
  error [format "no M8 strap row keeps %.2f um from the macro supply pins" $m8_min_via_clearance]
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $strap_pitch -offset $m8_offset \
  -spacing $m8_spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $strap_cut_pitch
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch $strap_cut_pitch
pdngen -dont_add_pins

# Supply pins
# Every M8 and M9 strap is a pin of its rail, the straps over the macros too, so that the
# macros draw their current straight from the parent's grid. A strap's end may reach past
# the die to enclose the via on the outermost rail, so its pin is cut at the die's edge.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] in {M8 M9}} {
        odb::dbBox_create $bpin $layer [expr {max([$sbox xMin], [$die xMin])}] [expr {max([$sbox yMin], [$die yMin])}] \
          [expr {min([$sbox xMax], [$die xMax])}] [expr {min([$sbox yMax], [$die yMax])}]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

# Signal pins
# Placed into the floorplan's regions only now, so that the pin placer keeps them clear of the
# via stacks on the outermost rails. A level in another's slot copies that level's pins instead.
if {$pin_reference_lef ne ""} {
  set lef [open $pin_reference_lef]
  set pin_name ""
  set placed 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin_name [expr {$name in {VDD VSS} ? "" : $name}]
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set pin_layer $name
    } elseif {$pin_name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      place_pin -pin_name $pin_name -layer $pin_layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr placed
      set pin_name ""
    }
  }
  close $lef
  set signal_pins [expr {[llength [$block getBTerms]] - 2}]
  if {$placed != $signal_pins} {
    error "$pin_reference_lef places $placed pins of the $signal_pins signal pins"
  }
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 2_2_grid
