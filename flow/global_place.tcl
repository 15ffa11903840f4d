# Lane datapath anchors and the first global placement, for stitching the scan chains by location

set ::env(STAGE_INPUT) 2_3_scan_swap
source [file join [file dirname [info script]] load.tcl]

# Lane datapath anchors
# Each lane's read registers and accumulator are placed by rule and held through both global
# placements, then handed to the legalizer. Left to itself, the placer pulled the accumulators
# of lanes 0 and 1 into the centre column and beyond. Regions can't serve, because this
# placer closes a region that holds cells to every other cell, and the lanes' logic gates
# carry no module names after synthesis.
# The read registers fill the rows beside their macro's pin edge from the macro's bottom
# edge up. The accumulator digits run west to east in digit order in the rows under the
# macros, digits 0 to 15 under the low macro's half of the lane and 16 to 32 under the high
# macro's half, one row for each digit bit and one for the carries, and the low product
# register lies in the rows below, under the low half. The outer digits keep 1 um from the
# lane's edges, so that legalizing keeps them in the lane.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
proc snap {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

set lane_pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp {lane\D*(\d+)} [$inst getName] -> lane
    dict set lane_pairs $lane [expr {[regexp -nocase {high} [$inst getName]] ? "high" : "low"}] [$inst getBBox]
  }
}

set lane_width_dbu [expr {round($lane_width * $dbu)}]
set halo [expr {round($macro_halo_pin_side * $dbu)}]
set edge_margin [expr {round($anchor_edge_margin * $dbu)}]
set anchors 0
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.u_(accumulator|table)\.(digits|carries|low_product|low_data|high_data)\\\[(\d+)\\\]} \
      [$inst getName] -> lane unit register bit]} {
    continue
  }
  set low [dict get $lane_pairs $lane low]
  set high [dict get $lane_pairs $lane high]
  set centre [$low xMax]
  set lane_left [expr {$centre - $lane_width_dbu / 2}]
  set macro_bottom [$low yMin]
  set width [[$inst getMaster] getWidth]
  set per_row [expr {([$low xMin] - $halo - $lane_left) / $width}]
  set top_row [expr {[snap [expr {$macro_bottom - round($macro_halo_south * $dbu)}] $row_height] - $row_height}]
  set half_pitch_low [expr {($lane_width_dbu / 2.0 - $edge_margin) / 16}]
  set half_pitch_high [expr {($lane_width_dbu / 2.0 - $edge_margin) / 17}]
  switch $register {
    low_data {
      set x [expr {[$low xMin] - $halo - ($bit % $per_row + 1) * $width}]
      set y [expr {[snap $macro_bottom $row_height] + $row_height + ($bit / $per_row) * $row_height}]
    }
    high_data {
      set x [expr {[$high xMax] + $halo + ($bit % $per_row) * $width}]
      set y [expr {[snap $macro_bottom $row_height] + $row_height + ($bit / $per_row) * $row_height}]
    }
    digits - carries {
      set digit [expr {$register eq "digits" ? $bit / 4 : $bit}]
      set row [expr {$register eq "digits" ? $bit % 4 : 4}]
      if {$digit < 16} {
        set x [expr {$lane_left + $edge_margin + ($digit + 0.5) * $half_pitch_low - $width / 2.0}]
      } else {
        set x [expr {$centre + ($digit - 16 + 0.5) * $half_pitch_high - $width / 2.0}]
      }
      set y [expr {$top_row - $row * $row_height}]
    }
    low_product {
      set x [expr {$lane_left + $edge_margin + ($bit / 4 + 0.5) * $half_pitch_low - $width / 2.0}]
      set y [expr {$top_row - (5 + $bit % 4) * $row_height}]
    }
  }
  set x [snap $x $site_width]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr anchors
}
puts "$anchors lane datapath flops anchored"

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_placement -density $place_density

save_stage 3_1_place_global
