# Holds a layout stage and the flow's settings to the floorplan and scan targets

source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets
set utilization_target 53.0
set utilization_tolerance 1.0
set aspect_target 4.0
set aspect_tolerance 0.01
set min_pin_side_halo 3.0
set max_m9_pitch 20.0
set macros_per_lane 2
set lane_count 4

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

# Cell classes
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

# Utilization
# Standard cells and macros over the core, on the netlist after the scan swap, before taps,
# buffering and repair.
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
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% within %.1f of %.1f%%" $utilization $utilization_tolerance $utilization_target]

  # The 4:1 outline that this netlist would fill to the target
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set target_rows [expr {round(sqrt($cell_area / ($utilization_target / 100.0) / $aspect_target) / $row_height)}]
  set target_sites [expr {round($aspect_target * $target_rows * $row_height / $site_width)}]
  set target_width [expr {$target_sites * $site_width}]
  set target_centre [expr {$target_width - 4 * $lane_width}]
  puts [format "outline at %.0f%%: %d rows of %d sites (%.2f x %.2f um), centre column %.2f um beside lanes of %.2f um" \
    $utilization_target $target_rows $target_sites $target_width [expr {$target_rows * $row_height}] \
    $target_centre $lane_width]
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {[$die xMin] == [$core xMin] && [$die yMin] == [$core yMin] && [$die xMax] == [$core xMax] && [$die yMax] == [$core yMax]}] \
  "core fills the die"
verdict [expr {abs($width / $height - $aspect_target) <= $aspect_target * $aspect_tolerance}] \
  [format "outline %.3f x %.3f um is 4:1" $width $height]
set rows [$block getRows]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
verdict [expr {abs($height - $core_rows * $row_height) < 1e-6}] "height of $core_rows rows"

# Register file macros
set core_width [um [$core dx]]
set centre_width [expr {$core_width - 4 * $lane_width}]
proc lane_centre {lane} {
  global core lane_width centre_width
  set left [expr {[um [$core xMin]] + $lane * $lane_width}]
  if {$lane >= 2} {
    set left [expr {$left + $centre_width}]
  }
  return [expr {$left + $lane_width / 2.0}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == $lane_count * $macros_per_lane}] "[llength $macros] register file macros"

set lane_macros [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {lane\D*(\d+)} $name -> lane]} {
    verdict 0 "lane index in $name"
    continue
  }
  set half [expr {[regexp -nocase {high} $name] ? "high" : "low"}]
  dict set lane_macros $lane $half $inst
}

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [um [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]
set site_width [um [[[lindex $rows 0] getSite] getWidth]]

foreach lane [lsort -integer [dict keys $lane_macros]] {
  if {![dict exists $lane_macros $lane low] || ![dict exists $lane_macros $lane high]} {
    verdict 0 "lane $lane has a low and a high macro"
    continue
  }
  set low [dict get $lane_macros $lane low]
  set high [dict get $lane_macros $lane high]
  set low_box [$low getBBox]
  set high_box [$high getBBox]

  # Orientation: low pins face west, high pins face east
  verdict [expr {[$low getOrient] eq "R0"}] "lane $lane low macro orientation R0 (is [$low getOrient])"
  verdict [expr {[$high getOrient] eq "MY"}] "lane $lane high macro orientation MY (is [$high getOrient])"

  # Back to back on the lane's centre line, flush with the north edge
  verdict [expr {[$low_box xMax] == [$high_box xMin]}] "lane $lane macros back to back"
  set pair_centre [um [$low_box xMax]]
  verdict [expr {abs($pair_centre - [lane_centre $lane]) <= $site_width}] \
    [format "lane %d pair on the centre line (%.3f, line %.3f)" $lane $pair_centre [lane_centre $lane]]
  foreach inst [list $low $high] {
    set box [$inst getBBox]
    verdict [expr {[um [expr {[$core yMax] - [$box yMax]}]] < $m4_pitch && [$box yMax] <= [$core yMax]}] \
      "[$inst getName] flush with the north edge"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
  }
}

# Halos and rows beside the macros
# No row may come closer than the halo to a macro's pin edge, and every row piece beside a
# pair must stay long enough to get its own taps.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach lane [lsort -integer [dict keys $lane_macros]] {
  if {![dict exists $lane_macros $lane low] || ![dict exists $lane_macros $lane high]} {
    continue
  }
  set west [[[dict get $lane_macros $lane low] getBBox] xMin]
  set east [[[dict get $lane_macros $lane high] getBBox] xMax]
  set bottom [[[dict get $lane_macros $lane low] getBBox] yMin]
  set top [[[dict get $lane_macros $lane low] getBBox] yMax]
  set gap_ok 1
  set length_ok 1
  set tap_ok 1
  set shortest 1e9
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    if {[$box xMin] < $east && [$box xMax] > $west} {
      set gap_ok 0
    }
    if {[$box xMax] <= $west && [$box xMax] > $west - $min_pin_side_halo * $dbu} {
      set gap_ok 0
    }
    if {[$box xMin] >= $east && [$box xMin] < $east + $min_pin_side_halo * $dbu} {
      set gap_ok 0
    }
    set near [expr {([$box xMax] <= $west && [$box xMax] > $west - $lane_width * $dbu) || ([$box xMin] >= $east && [$box xMin] < $east + $lane_width * $dbu)}]
    if {!$near} {
      continue
    }
    set length [um [$box dx]]
    set shortest [expr {min($shortest, $length)}]
    if {$length < $min_row_beside_macros} {
      set length_ok 0
    }
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach tap [dict get $taps_by_row [$box yMin]] {
        if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
          set tapped 1
        }
      }
    }
    if {!$tapped} {
      set tap_ok 0
    }
  }
  verdict $gap_ok "lane $lane rows keep $min_pin_side_halo um from the macro pin edges"
  verdict $length_ok [format "lane %d rows beside the macros at least %.1f um (shortest %.2f)" $lane $min_row_beside_macros $shortest]
  verdict $tap_ok "lane $lane rows beside the macros each have a tap"
}

set halo_ok 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set west [expr {[$macro getOrient] eq "R0"}]
    set xlo [expr {[$macro_box xMin] - ($west ? $min_pin_side_halo * $dbu : 0)}]
    set xhi [expr {[$macro_box xMax] + ($west ? 0 : $min_pin_side_halo * $dbu)}]
    if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
      set halo_ok 0
    }
  }
}
verdict $halo_ok "no cell inside a macro or its pin-side halo"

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

if {![dict exists $lane_macros 1 high] || ![dict exists $lane_macros 2 low]} {
  verdict 0 "inner macros found"
  exit 1
}
set inner_left [expr {[[[dict get $lane_macros 1 high] getBBox] xMax] + $macro_halo_pin_side * $dbu}]
set inner_right [expr {[[[dict get $lane_macros 2 low] getBBox] xMin] - $macro_halo_pin_side * $dbu}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set result_left [expr {$core_middle - $result_pin_span * $dbu / 2.0}]
set result_right [expr {$core_middle + $result_pin_span * $dbu / 2.0}]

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
  } elseif {$name in {clk rst_n} || [string match ring_* $name] || [string match scan_* $name]} {
    set ok [expr {$xlo == [$die xMin]}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend side_errors $name
  }
}
verdict [expr {[llength $side_errors] == 0}] "pin sides ([llength $side_errors] off: [lrange $side_errors 0 4])"
verdict [expr {[llength $layer_errors] == 0}] "signal pins on $signal_layer_max or below ([lrange $layer_errors 0 4])"

# Routing layers and power grid
verdict [expr {$signal_layer_max eq "M7" && $clock_layer_max eq "M7"}] "flow routes signals and clocks up to M7"
verdict [expr {[lsearch -exact $signal_layers $signal_layer_min] >= 0 && [lsearch -exact $signal_layers $clock_layer_min] >= 0}] \
  "flow's lowest routing layers are signal layers"

set grid_errors {}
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
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend grid_errors "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
verdict [expr {[llength $grid_errors] == 0}] "rails on M1 and M2, straps and supply pins on M8 and M9 ([lrange [lsort -unique $grid_errors] 0 4])"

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
  while {1} {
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
}

# The flop whose SI a net reaches, through buffers and inverters that repair may have put in
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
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
verdict [expr {[llength $unscanned] == 4}] "4 reset synchronizer flops off the chains ([llength $unscanned]: [lsort $unscanned])"
verdict [expr {[llength $other_registers] == 0}] "no other register without scan ([llength $other_registers])"

set enable_errors 0
foreach name [dict keys $scan_flops] {
  set enable_net [[[$block findInst $name] findITerm SE] getNet]
  if {$enable_net eq "NULL" || [source_of $enable_net] ne [list port $scan_enable_port]} {
    incr enable_errors
  }
}
verdict [expr {$enable_errors == 0}] "every scan flop's SE on $scan_enable_port ($enable_errors not)"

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
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
verdict [expr {[llength $core_lengths] == $scan_core_chains && $longest - $shortest <= 1}] \
  "$scan_core_chains clk chains balanced ($shortest to $longest flops)"

set missing 0
foreach name [dict keys $scan_flops] {
  if {![dict get $scan_flops $name]} {
    incr missing
  }
}
verdict [expr {$missing == 0}] "every scan flop on a chain ($missing left)"

puts "$failures failed"
exit [expr {$failures > 0}]
