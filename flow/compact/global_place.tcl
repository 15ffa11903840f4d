# Lane datapath anchors, the first global placement and the spare cells, for stitching the scan
# chains by location

set ::env(STAGE_INPUT) 2_3_scan_swap
source [file join [file dirname [info script]] .. load.tcl]

# Lane datapath anchors
# Each lane's read registers and accumulator are placed by rule and held through both global
# placements, then handed to the legalizer, as in the release.
# The read registers fill the rows beside their macro's pin edge from the macro's bottom edge
# up. A 35 um lane holds 24 flops in a row, too few for the release's one row for each digit
# bit, so the accumulator's digits run west to east in digit order across the whole lane, at
# a pitch of about 1.06 um, with even digits in the upper row of the two rows of a bit and odd
# digits in the lower. Each flop thus keeps its neighbours within one row and 2.2 um. The
# carries take the next two rows alike, and the low product register the four rows below, one
# a bit, with its 15 digits across the lane.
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

# Digit counts of the accumulator and the low product, from the registers' highest bits
set digit_bits [dict create digits 0 carries 0 low_product 0]
set lane_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.u_(accumulator|table)\.(digits|carries|low_product|low_data|high_data)\\\[(\d+)\\\]} \
      [$inst getName] -> lane unit register bit]} {
    lappend lane_flops [list $inst $lane $register $bit]
    if {[dict exists $digit_bits $register]} {
      dict set digit_bits $register [expr {max([dict get $digit_bits $register], $bit + 1)}]
    }
  }
}
set accumulator_digits [expr {[dict get $digit_bits digits] / 4}]
set low_product_digits [expr {[dict get $digit_bits low_product] / 4}]
if {$accumulator_digits == 0 || [dict get $digit_bits carries] != $accumulator_digits || $low_product_digits == 0} {
  error "accumulator of $accumulator_digits digits and [dict get $digit_bits carries] carries, low product of $low_product_digits digits"
}

set lane_width_dbu [expr {round($lane_width * $dbu)}]
set halo [expr {round($macro_halo_pin_side * $dbu)}]
set edge_margin [expr {round($anchor_edge_margin * $dbu)}]
set span [expr {$lane_width_dbu - 2 * $edge_margin}]
set digit_pitch [expr {double($span) / $accumulator_digits}]
set low_product_pitch [expr {double($span) / $low_product_digits}]
puts [format "accumulator digits %.3f um apart, low product digits %.3f um apart" \
  [expr {$digit_pitch / $dbu}] [expr {$low_product_pitch / $dbu}]]

set anchors 0
foreach item $lane_flops {
  lassign $item inst lane register bit
  set low [dict get $lane_pairs $lane low]
  set high [dict get $lane_pairs $lane high]
  set centre [$low xMax]
  set lane_left [expr {$centre - $lane_width_dbu / 2}]
  set macro_bottom [$low yMin]
  set width [[$inst getMaster] getWidth]
  set per_row [expr {([$low xMin] - $halo - $lane_left) / $width}]
  set top_row [expr {[snap [expr {$macro_bottom - round($macro_halo_south * $dbu)}] $row_height] - $row_height}]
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
      set pair [expr {$register eq "digits" ? $bit % 4 : 4}]
      set row [expr {$accumulator_rows_per_bit * $pair + $digit % 2}]
      set x [expr {$lane_left + $edge_margin + ($digit + 0.5) * $digit_pitch - $width / 2.0}]
      set y [expr {$top_row - $row * $row_height}]
    }
    low_product {
      set row [expr {5 * $accumulator_rows_per_bit + $bit % 4}]
      set x [expr {$lane_left + $edge_margin + ($bit / 4 + 0.5) * $low_product_pitch - $width / 2.0}]
      set y [expr {$top_row - $row * $row_height}]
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

# Spare cells
source [file join [file dirname [info script]] .. spares.tcl]

save_stage 3_1_place_global
