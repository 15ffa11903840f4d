# Holds a layout stage and the flow's settings to the floorplan and scan targets

# Targets
# A level's own settings file may replace them: the compact derivative has a fixed height
# and a ceiling on the area in place of the 4:1 outline, and spare cells.
set utilization_min 52.0
set utilization_max 54.0
set aspect_target 4.0
set aspect_tolerance 0.01
set core_area_max ""
set lane_target 5
set macros_per_lane 2
set min_pin_side_halo 3.0
set max_m9_pitch 20.0
set lane_tolerance 1.0
set synchronizer_flops 4
set spare_reach ""

# Sign-off's well-tap distance for ASAP7, measured along the row
set max_tap_reach 30.0

# Room for the hold buffers of a macro's inputs in the rows beside its pins
set min_row_beside_pins 5.0

source [file join [file dirname [info script]] .. flow settings.tcl]

# The count and the first few entries of a list of faults, for a verdict line
proc faults {list} {
  if {[llength $list] == 0} {
    return ""
  }
  return " ([llength $list]: [join [lrange $list 0 2] {, }])"
}

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set core_width [um [$core dx]]
set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set site_width [um [[[lindex $rows 0] getSite] getWidth]]

# Register file macros and lanes
# The lane index and half come from the instance name (g_lane[2].u_lane.u_table.u_low).
set macros {}
set lane_macros [dict create]
set name_errors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![regexp {lane\D*(\d+)} $name -> lane]} {
    lappend name_errors "no lane in $name"
    continue
  }
  if {[regexp -nocase {high} $name]} {
    set half high
  } elseif {[regexp -nocase {low} $name]} {
    set half low
  } else {
    lappend name_errors "no half in $name"
    continue
  }
  if {[dict exists $lane_macros $lane $half]} {
    lappend name_errors "two $half macros in lane $lane"
    continue
  }
  dict set lane_macros $lane $half $inst
}
set lane_list [lsort -integer [dict keys $lane_macros]]
set lanes [llength $lane_list]

set centre_width [expr {$core_width - $lanes * $lane_width}]
proc lane_left {lane} {
  global core lane_width centre_width lanes_west
  set left [expr {[um [$core xMin]] + $lane * $lane_width}]
  if {$lane >= $lanes_west} {
    set left [expr {$left + $centre_width}]
  }
  return $left
}

# Utilization
# Standard cells and macros over the core, on the netlist after the scan swap, before taps,
# buffering and repair.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

if {$::env(CHECK_STAGE) eq "swap"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization %.1f%% (%.0f um2 of cells and macros in %.0f um2 of core)" \
    $utilization $cell_area $core_area]
  verdict [expr {$utilization >= $utilization_min - 1e-6 && $utilization <= $utilization_max + 1e-6}] \
    [format "utilization %.2f%% from %.1f%% to %.1f%%" $utilization $utilization_min $utilization_max]
  verdict [expr {$lanes > 0}] "register file macros found in $lanes lanes"

  # The outline that this netlist would fill to the middle of the range: 4:1, or of the
  # fixed height at the lowest utilization
  set target [expr {($utilization_min + $utilization_max) / 200.0}]
  if {$aspect_target ne ""} {
    set target_rows [expr {round(sqrt($cell_area / $target / $aspect_target) / $row_height)}]
    set target_sites [expr {round($aspect_target * $target_rows * $row_height / $site_width)}]
  } else {
    set target [expr {$utilization_min / 100.0}]
    set target_rows $core_rows
    set target_sites [expr {int(floor($cell_area / $target / ($core_rows * $row_height) / $site_width))}]
  }
  set target_width [expr {$target_sites * $site_width}]
  set target_centre [expr {$target_width - $lanes * $lane_width}]
  puts [format "outline at %.1f%%: %d rows of %d sites (%.3f x %.2f um, %.1f um2), centre column %.3f um beside %d lanes of %.3f um" \
    [expr {100.0 * $target}] $target_rows $target_sites $target_width [expr {$target_rows * $row_height}] \
    [expr {$target_width * $target_rows * $row_height}] $target_centre $lanes $lane_width]
  puts "$failures failed"
  exit [expr {$failures > 0}]
} elseif {$::env(CHECK_STAGE) ne "placed"} {
  error "unknown CHECK_STAGE $::env(CHECK_STAGE)"
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {[$die xMin] == [$core xMin] && [$die yMin] == [$core yMin] && [$die xMax] == [$core xMax] && [$die yMax] == [$core yMax]}] \
  "core fills the die"
if {$aspect_target ne ""} {
  verdict [expr {abs($width / $height - $aspect_target) <= $aspect_target * $aspect_tolerance}] \
    [format "outline %.3f x %.3f um is %g:1" $width $height $aspect_target]
} else {
  verdict [expr {$width * $height <= $core_area_max}] \
    [format "outline %.3f x %.3f um, %.1f um2, at most %.1f um2" $width $height [expr {$width * $height}] $core_area_max]
}
verdict [expr {abs($height - $core_rows * $row_height) < 1e-6}] "height of $core_rows rows"
verdict [expr {abs($width - $core_sites * $site_width) < 1e-6}] "width of $core_sites sites"

# Macro count and lanes
verdict [expr {[llength $macros] == $lane_target * $macros_per_lane}] \
  "[llength $macros] register file macros, $macros_per_lane in each of $lane_target lanes"
set expected_lanes {}
for {set lane 0} {$lane < $lane_target} {incr lane} {
  lappend expected_lanes $lane
}
verdict [expr {$lane_list eq $expected_lanes && [llength $name_errors] == 0}] \
  "macros in lanes $lane_list[faults $name_errors]"
verdict [expr {$lanes_west > 0 && $lanes_west < $lanes}] "$lanes_west of $lanes lanes west of the centre column"
puts [format "lanes of %.3f um, centre column %.3f um from x %.3f" $lane_width $centre_width [lane_left $lanes_west]]

# Macro placement
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [um [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]

foreach lane $lane_list {
  if {![dict exists $lane_macros $lane low] || ![dict exists $lane_macros $lane high]} {
    verdict 0 "lane $lane has a low and a high macro"
    continue
  }
  set low [dict get $lane_macros $lane low]
  set high [dict get $lane_macros $lane high]
  set low_box [$low getBBox]
  set high_box [$high getBBox]

  verdict [expr {[$low getOrient] eq "R0"}] "lane $lane low macro orientation R0 (is [$low getOrient])"
  verdict [expr {[$high getOrient] eq "MY"}] "lane $lane high macro orientation MY (is [$high getOrient])"

  verdict [expr {[$low_box xMax] == [$high_box xMin]}] "lane $lane macros back to back"
  set pair_centre [um [$low_box xMax]]
  set lane_centre [expr {[lane_left $lane] + $lane_width / 2.0}]
  verdict [expr {abs($pair_centre - $lane_centre) <= $site_width}] \
    [format "lane %d pair on the centre line (%.3f, line %.3f)" $lane $pair_centre $lane_centre]
  foreach inst [list $low $high] {
    set box [$inst getBBox]
    verdict [expr {[um [expr {[$core yMax] - [$box yMax]}]] < $m4_pitch && [$box yMax] <= [$core yMax]}] \
      "[$inst getName] flush with the north edge"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
  }
}

# Keep-outs
# A macro's keep-out is its own box and the halo on its pin side. Pins face west in R0 and
# MX, east in MY and R180.
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($min_pin_side_halo * $dbu)}]
  set pins_west [expr {[$macro getOrient] in {R0 MX}}]
  lappend keepouts [list $macro [expr {[$box xMin] - ($pins_west ? $halo : 0)}] [$box yMin] \
    [expr {[$box xMax] + ($pins_west ? 0 : $halo)}] [$box yMax]]
}
proc in_keepout {box} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout macro xlo ylo xhi yhi
    if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi} {
      return $macro
    }
  }
  return ""
}

set row_errors {}
foreach row $rows {
  set macro [in_keepout [$row getBBox]]
  if {$macro ne ""} {
    lappend row_errors "[$row getName] at [$macro getName]"
  }
}
verdict [expr {[llength $row_errors] == 0}] \
  "no row over a macro or in its $min_pin_side_halo um pin-side halo[faults $row_errors]"

set cell_errors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set macro [in_keepout [$inst getBBox]]
  if {$macro ne ""} {
    lappend cell_errors "[$inst getName] at [$macro getName]"
  }
}
verdict [expr {[llength $cell_errors] == 0}] \
  "no cell over a macro or in its pin-side halo[faults $cell_errors]"

# Rows beside the macro pins
# In every row slot across a macro's height, the nearest row on the pin side must end at the
# halo, within one site, and be long enough for the hold buffers of the macro's inputs.
set rows_by_y [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_dbu [expr {round($row_height * $dbu)}]
set shortest_beside 1e9
set shortest_where ""
foreach macro $macros {
  set box [$macro getBBox]
  set pins_west [expr {[$macro getOrient] in {R0 MX}}]
  set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set slots 0
  set errors {}
  set shortest 1e9
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $row_dbu} {
    if {$y + $row_dbu <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    incr slots
    set gap ""
    set length 0
    if {[dict exists $rows_by_y $y]} {
      foreach segment [dict get $rows_by_y $y] {
        lassign $segment xlo xhi
        set distance [um [expr {$pins_west ? $edge - $xhi : $xlo - $edge}]]
        if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
          set gap $distance
          set length [um [expr {$xhi - $xlo}]]
        }
      }
    }
    set shortest [expr {min($shortest, $length)}]
    if {$gap eq ""} {
      lappend errors [format "no row at y %.2f" [um $y]]
    } elseif {$gap < $min_pin_side_halo - 1e-6 || $gap > $min_pin_side_halo + $site_width + 1e-6} {
      lappend errors [format "row at y %.2f starts %.3f um out" [um $y] $gap]
    } elseif {$length < $min_row_beside_pins} {
      lappend errors [format "row at y %.2f is %.2f um" [um $y] $length]
    }
  }
  if {$shortest < $shortest_beside} {
    set shortest_beside $shortest
    set shortest_where [$macro getName]
  }
  verdict [expr {$slots > 0 && [llength $errors] == 0}] \
    [format "%s has rows from its halo over its %d row slots, at least %.1f um, shortest %.2f um%s" \
      [$macro getName] $slots $min_row_beside_pins $shortest [faults $errors]]
}
puts [format "shortest row beside the macro pins %.2f um, at %s" $shortest_beside $shortest_where]

# Well taps
# Every row, not only those beside the macros, must have each point within the tap distance
# of a tap in the same row. The endcaps are tap cells.
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set farthest 0
set farthest_row ""
set widest_gap 0
set untapped {}
foreach row $rows {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach tap [dict get $taps_by_y [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        lappend taps $tap
      }
    }
  }
  if {[llength $taps] == 0} {
    lappend untapped "[$row getName] has no tap"
    continue
  }
  set taps [lsort -integer -index 0 $taps]
  set reach [expr {max([lindex $taps 0 0] - [$box xMin], [$box xMax] - [lindex $taps end 1])}]
  for {set i 1} {$i < [llength $taps]} {incr i} {
    set gap [expr {[lindex $taps $i 0] - [lindex $taps [expr {$i - 1}] 1]}]
    set widest_gap [expr {max($widest_gap, $gap)}]
    set reach [expr {max($reach, $gap / 2.0)}]
  }
  if {$reach > $farthest} {
    set farthest $reach
    set farthest_row [$row getName]
  }
}
verdict [expr {[llength $untapped] == 0 && [um $farthest] <= $max_tap_reach}] \
  [format "every row within %.0f um of a tap (farthest %.2f um, in %s, widest gap between taps %.2f um)%s" \
    $max_tap_reach [um $farthest] $farthest_row [um $widest_gap] [faults $untapped]]

# Pins
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# Request pins lie between the halos of the two macros that face the centre column, result
# pins within the span centred under it.
set west_inner [expr {$lanes_west - 1}]
if {[dict exists $lane_macros $west_inner high] && [dict exists $lane_macros $lanes_west low]} {
  set inner_left [expr {[[[dict get $lane_macros $west_inner high] getBBox] xMax] + $macro_halo_pin_side * $dbu}]
  set inner_right [expr {[[[dict get $lane_macros $lanes_west low] getBBox] xMin] - $macro_halo_pin_side * $dbu}]
} else {
  verdict 0 "macros facing the centre column (lane $west_inner high, lane $lanes_west low)"
  set inner_left [$die xMax]
  set inner_right [$die xMin]
}
set result_middle [expr {([lane_left $lanes_west] - $centre_width / 2.0) * $dbu}]
set result_left [expr {$result_middle - $result_pin_span * $dbu / 2.0}]
set result_right [expr {$result_middle + $result_pin_span * $dbu / 2.0}]

set side_errors {}
set layer_errors {}
set signal_layers {}
foreach tech_layer [[ord::get_db_tech] getLayers] {
  if {[$tech_layer getType] eq "ROUTING"} {
    lappend signal_layers [$tech_layer getName]
    if {[$tech_layer getName] eq $signal_layer_max} {
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $name] xlo ylo xhi yhi layer
  if {$layer eq ""} {
    lappend side_errors "$name unplaced"
    continue
  }
  if {$layer ni $signal_layers} {
    lappend layer_errors "$name on $layer"
  }
  if {[string match req_* $name]} {
    set ok [expr {$yhi == [$die yMax] && $xlo >= $inner_left && $xhi <= $inner_right}]
  } elseif {[string match res_* $name]} {
    set ok [expr {$ylo == [$die yMin] && $xlo >= $result_left && $xhi <= $result_right}]
  } else {
    set ok [expr {$xlo == [$die xMin]}]
  }
  if {!$ok} {
    lappend side_errors $name
  }
}
verdict [expr {[llength $side_errors] == 0}] \
  [format "pin sides: req_* north between x %.2f and %.2f, res_* south between x %.2f and %.2f, the rest west%s" \
    [um $inner_left] [um $inner_right] [um $result_left] [um $result_right] [faults $side_errors]]
verdict [expr {[llength $layer_errors] == 0}] "signal pins on $signal_layer_max or below[faults $layer_errors]"

# Routing layers and power grid
verdict [expr {$signal_layer_max eq "M7" && $clock_layer_max eq "M7"}] "flow routes signals and clocks up to M7"
verdict [expr {[lsearch -exact $signal_layers $signal_layer_min] >= 0 && [lsearch -exact $signal_layers $clock_layer_min] >= 0}] \
  "flow's lowest routing layers are signal layers"

set grid_errors {}
set supply_pins 0
set m9_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend grid_errors "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set shape [$sbox getWireShapeType]
      if {$shape eq "FOLLOWPIN" && $layer ni {M1 M2}} {
        lappend grid_errors "rail on $layer"
      }
      if {$shape eq "STRIPE" && $layer ni {M8 M9}} {
        lappend grid_errors "strap on $layer"
      }
      if {$shape eq "STRIPE" && $layer eq "M9"} {
        dict lappend m9_straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend grid_errors "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
verdict [expr {[llength $grid_errors] == 0 && $supply_pins > 0}] \
  "rails on M1 and M2, straps and $supply_pins supply pin shapes on M8 and M9[faults [lsort -unique $grid_errors]]"

# Strap pitch along a horizontal line below the macros, and the straps crossing each macro
foreach net_name {VDD VSS} {
  set below [expr {[$core yMin] + 1 * $dbu}]
  set centres {}
  foreach strap [dict get $m9_straps $net_name] {
    lassign $strap xlo ylo xhi yhi
    if {$ylo <= $below && $yhi >= $below} {
      lappend centres [expr {($xlo + $xhi) / 2}]
    }
  }
  set centres [lsort -integer -unique $centres]
  set widest 0
  set previous [$core xMin]
  foreach centre [concat $centres [$core xMax]] {
    set widest [expr {max($widest, $centre - $previous)}]
    set previous $centre
  }
  verdict [expr {[um $widest] <= $max_m9_pitch}] [format "%s M9 straps at most %.0f um apart (widest %.1f)" $net_name $max_m9_pitch [um $widest]]
  foreach macro $macros {
    set box [$macro getBBox]
    set crossing 0
    foreach strap [dict get $m9_straps $net_name] {
      lassign $strap xlo ylo xhi yhi
      if {$xlo >= [$box xMin] && $xhi <= [$box xMax] && $ylo <= [$box yMin] && $yhi >= [$box yMax]} {
        incr crossing
      }
    }
    verdict [expr {$crossing >= 2}] "$crossing $net_name M9 straps cross [$macro getName]"
  }

  # The core straps stop under the macros, so each row segment beside them needs a strap
  # of its own to feed its rails.
  set unfed {}
  foreach row $rows {
    set box [$row getBBox]
    set beside 0
    foreach macro $macros {
      if {[$box yMin] < [[$macro getBBox] yMax] && [$box yMax] > [[$macro getBBox] yMin]} {
        set beside 1
      }
    }
    if {!$beside} {
      continue
    }
    set fed 0
    foreach strap [dict get $m9_straps $net_name] {
      lassign $strap xlo ylo xhi yhi
      if {$xlo < [$box xMax] && $xhi > [$box xMin] && $ylo < [$box yMax] && $yhi > [$box yMin]} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      lappend unfed [format "%s x %.2f to %.2f" [$row getName] [um [$box xMin]] [um [$box xMax]]]
    }
  }
  verdict [expr {[llength $unfed] == 0}] "every row segment beside the macros under a $net_name M9 strap[faults $unfed]"
}

# Lane locality
# Each lane's read word fans out over that lane only, so the flops of its read register and
# accumulator must lie in the lane's column.
set lane_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_(table\.(low|high)_data|accumulator\.)} [$inst getName] -> lane unit]} {
    continue
  }
  set group [expr {[string match table* $unit] ? "read register" : "accumulator"}]
  dict lappend lane_flops [list $lane $group] $inst
}
set flop_lanes [lmap key [dict keys $lane_flops] {lindex $key 0}]
foreach lane [lsort -integer -unique [concat $lane_list $flop_lanes]] {
  set left [lane_left $lane]
  set right [expr {$left + $lane_width}]
  foreach group {"read register" accumulator} {
    set flops {}
    if {[dict exists $lane_flops [list $lane $group]]} {
      set flops [dict get $lane_flops [list $lane $group]]
    }
    set outside 0
    set farthest_out 0.0
    foreach flop $flops {
      set box [$flop getBBox]
      set out [expr {max($left - [um [$box xMin]], [um [$box xMax]] - $right, 0.0)}]
      if {$out > $lane_tolerance} {
        incr outside
      }
      set farthest_out [expr {max($farthest_out, $out)}]
    }
    verdict [expr {[llength $flops] > 0 && $outside == 0 && $lane in $lane_list}] \
      [format "lane %d %s flops inside the lane, x %.2f to %.2f within %.0f um (%d of %d outside, farthest %.2f um out)" \
        $lane $group $left $right $lane_tolerance $outside [llength $flops] $farthest_out]
  }
}

# Scan chains
# Traces each chain from scan_in through SI and QN to scan_out, and finds each flop's clock
# through buffers and clock gates.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return [list none ""]
}

# The flop whose SI a net reaches, through the hold, port and repair buffers of later stages
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} $master_name]} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind name
  return [expr {$kind eq "port" ? $name : "none"}]
}

set scan_flops [dict create]
set unscanned {}
set other_registers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend unscanned [$inst getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend other_registers [$inst getName]
  }
}
verdict [expr {[llength $unscanned] == $synchronizer_flops}] \
  "$synchronizer_flops reset synchronizer flops off the chains ([llength $unscanned]: [lsort $unscanned])"
verdict [expr {[llength $other_registers] == 0}] "no other register without scan ([llength $other_registers])"

set enable_errors 0
foreach name [dict keys $scan_flops] {
  set enable_net [[[$block findInst $name] findITerm SE] getNet]
  if {$enable_net eq "NULL" || [source_of $enable_net] ne [list port $scan_enable_port]} {
    incr enable_errors
  }
}
verdict [expr {[dict size $scan_flops] > 0 && $enable_errors == 0}] \
  "every scan flop's SE on $scan_enable_port ($enable_errors of [dict size $scan_flops] not)"

set chain_count [expr {$scan_core_chains + 1}]
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected_clock [expr {$chain < $scan_core_chains ? $scan_core_clock : $scan_ring_clock}]
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL" || [$in_bterm getNet] eq "NULL" || [$out_bterm getNet] eq "NULL"} {
    verdict 0 "chain $chain has its scan_in and scan_out ports"
    continue
  }

  # The end: scan_out's source, through its port buffer
  lassign [source_of [$out_bterm getNet]] kind last
  set length 0
  set clocks {}
  set broken 0
  set net [$in_bterm getNet]
  set flop "NULL"
  while {1} {
    set next [next_scan_flop $net]
    if {$next eq "NULL"} {
      break
    }
    set flop $next
    if {[dict get $scan_flops [$flop getName]]} {
      set broken 1
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    lappend clocks [clock_of $flop]
    set net [[$flop findITerm QN] getNet]
  }
  set ends_ok [expr {!$broken && $kind eq "inst" && $flop ne "NULL" && $last eq $flop}]
  verdict $ends_ok "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
  set clocks [lsort -unique $clocks]
  verdict [expr {$clocks eq [list $expected_clock]}] "chain $chain on $expected_clock only ($clocks)"
  if {$chain < $scan_core_chains} {
    lappend core_lengths $length
  }

  # A synchronizer's first stage takes its data straight from a register of the other clock
  if {$flop ne "NULL"} {
    lassign [source_of [[$flop findITerm D] getNet]] kind data_source
    set first_stage [expr {$kind eq "inst" && [$data_source findITerm CLK] ne "NULL" && [clock_of $data_source] ne [clock_of $flop]}]
    verdict [expr {!$first_stage}] "chain $chain does not end on a synchronizer's first stage"
  }
}
if {[llength $core_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
} else {
  set shortest 0
  set longest 0
}
verdict [expr {[llength $core_lengths] == $scan_core_chains && $longest - $shortest <= 1}] \
  "$scan_core_chains $scan_core_clock chains balanced ($shortest to $longest flops)"

set missing 0
foreach name [dict keys $scan_flops] {
  if {![dict get $scan_flops $name]} {
    incr missing
  }
}
verdict [expr {$missing == 0}] "every scan flop on a chain ($missing left)"

# Spare cells
# A group is named spare_PLACE and each of its cells PLACE_CELL_INDEX, with the gates' inputs
# and the flops' D on the group's tie net. Every row point of each lane and of the centre
# column must lie within reach of a group of its own, and the groups of each together must hold
# enough flops and gates for a change of ECO 1's size. After a metal-only change the spares that
# it used are listed: they are off the tie rule and out of the counts and the reach, while the
# contents rule still counts every group's masters.
if {$spare_reach ne ""} {
  set used_spares [dict create]
  if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    source $::env(SPARES_USED)
    foreach {name function} $spares_used {
      dict set used_spares $name $function
    }
  }
  set listed_errors {}
  dict for {name function} $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_} $name] || [regexp {^(SDF|TIE)} [[$inst getMaster] getName]]} {
      lappend listed_errors "$name is no spare gate"
      continue
    }
    set off_tie 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![regexp {_tie_lo$} [[$iterm getNet] getName]]} {
        set off_tie 1
      }
    }
    if {!$off_tie} {
      lappend listed_errors "$name has every input on its tie net"
    }
  }
  if {[dict size $used_spares] > 0} {
    verdict [expr {[llength $listed_errors] == 0}] \
      "[dict size $used_spares] listed spares are spare gates in use[faults $listed_errors]"
  }

  set spare_groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_.*)_tie$} $name -> group] || [regexp {^(spare_.*)_[A-Za-z0-9]+_\d+$} $name -> group]} {
      dict lappend spare_groups $group $inst
    }
  }
  set expected_cells [dict create]
  foreach {master_name count} $spare_group_cells {
    dict set expected_cells $master_name $count
  }

  set content_errors {}
  set tie_errors {}
  set region_groups [dict create]
  set ring_flops 0
  foreach group [dict keys $spare_groups] {
    set x 0.0
    set y 0.0
    set flops 0
    set gates 0
    set masters [dict create]
    set used 0
    foreach inst [dict get $spare_groups $group] {
      set master_name [[$inst getMaster] getName]
      dict incr masters $master_name
      if {[dict exists $used_spares [$inst getName]]} {
        incr used
        continue
      }
      set box [$inst getBBox]
      set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      if {[regexp {^TIE} $master_name]} {
        continue
      }
      set flop [regexp {^SDF} $master_name]
      if {$flop} {
        incr flops
      } else {
        incr gates
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin ne "D"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${group}_tie_lo"} {
          lappend tie_errors "[$inst getName]/$pin"
        }
      }
    }
    set count [expr {[llength [dict get $spare_groups $group]] - $used}]
    set centroid [list [expr {$x / $count}] [expr {$y / $count}]]
    if {$used > 0} {
      puts [format "spare group %s: %d cells used, %d flops and %d gates left" $group $used $flops $gates]
    }
    if {[regexp {^spare_lane(\d+)_} $group -> lane]} {
      set region $lane
    } elseif {[regexp {^spare_centre_} $group]} {
      set region centre
    } elseif {$group eq "spare_ring"} {
      set region ring
    } else {
      lappend content_errors "$group in no lane or column"
      continue
    }
    if {$region eq "ring"} {
      foreach inst [dict get $spare_groups $group] {
        if {[regexp {^SDF} [[$inst getMaster] getName]] && [clock_of $inst] eq $scan_ring_clock} {
          incr ring_flops
        }
      }
    } else {
      dict for {master_name expected} $expected_cells {
        set found [expr {[dict exists $masters $master_name] ? [dict get $masters $master_name] : 0}]
        if {$found < $expected} {
          lappend content_errors "$group has $found $master_name"
        }
      }
    }
    dict lappend region_groups $region [list $group $centroid $flops $gates]
  }
  puts [format "spare cells: %d groups, %d cells" [dict size $spare_groups] \
    [tcl::mathop::+ 0 {*}[lmap group [dict keys $spare_groups] {llength [dict get $spare_groups $group]}]]]
  verdict [expr {[dict size $spare_groups] > 0 && [llength $content_errors] == 0}] \
    "every spare group holds its gates, clock gate and flops[faults $content_errors]"
  verdict [expr {[dict size $spare_groups] > 0 && [llength $tie_errors] == 0}] \
    "spare gate inputs and spare flop D pins on their group's tie net[faults $tie_errors]"
  verdict [expr {$ring_flops >= $spare_ring_flops}] \
    "$ring_flops spare flops on $scan_ring_clock, at least $spare_ring_flops"

  # Reach over the rows of each lane and of the centre column
  set centre_right [lane_left $lanes_west]
  set regions [list centre [expr {$centre_right - $centre_width}] $centre_right]
  foreach lane $lane_list {
    lappend regions $lane [lane_left $lane] [expr {[lane_left $lane] + $lane_width}]
  }
  foreach {region left right} $regions {
    set groups [expr {[dict exists $region_groups $region] ? [dict get $region_groups $region] : {}}]
    set flops [tcl::mathop::+ 0 {*}[lmap group $groups {lindex $group 2}]]
    set gates [tcl::mathop::+ 0 {*}[lmap group $groups {lindex $group 3}]]
    set farthest 0.0
    set farthest_at ""
    foreach row $rows {
      set box [$row getBBox]
      set row_y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      set from [expr {max([um [$box xMin]], $left)}]
      set to [expr {min([um [$box xMax]], $right)}]
      for {set point_x $from} {$point_x <= $to} {set point_x [expr {$point_x + 1.0}]} {
        set nearest 1e9
        foreach group $groups {
          lassign [lindex $group 1] group_x group_y
          set nearest [expr {min($nearest, hypot($point_x - $group_x, $row_y - $group_y))}]
        }
        if {$nearest > $farthest} {
          set farthest $nearest
          set farthest_at [format "x %.1f y %.1f" $point_x $row_y]
        }
      }
    }
    set name [expr {$region eq "centre" ? "centre column" : "lane $region"}]
    verdict [expr {[llength $groups] > 0 && $farthest <= $spare_reach}] \
      [format "%s has a spare group within %.0f um of every row point (%d groups, farthest %.1f um at %s)" \
        $name $spare_reach [llength $groups] $farthest $farthest_at]
    verdict [expr {$flops >= $spare_min_flops && $gates >= $spare_min_gates}] \
      [format "%s spares hold at least %d flops and %d gates (%d and %d)" $name $spare_min_flops $spare_min_gates $flops $gates]
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
