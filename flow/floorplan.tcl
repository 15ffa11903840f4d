# Outline, register file macros, rows, taps and pin regions

source [file join [file dirname [info script]] load.tcl]

# Outline
initialize_floorplan -site $site_name -rows $core_rows -sites $core_sites -core_space 0
source [file join $platform_dir openRoad make_tracks.tcl]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Lane columns
# West to east: lanes 0 to lanes_west - 1, the centre column, then the other lanes.
proc lane_left {lane} {
  global core_left lane_width centre_width lanes_west
  set left [expr {$core_left + $lane * $lane_width}]
  if {$lane >= $lanes_west} {
    set left [expr {$left + $centre_width}]
  }
  return $left
}

# Register file macros
# Each lane's pair stands back to back on the lane's centre line, flush with the north edge.
# The low half keeps its pins to the west, the high half is mirrored to face east.
set macro_width 0
set macro_height 0
set lane_macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {lane\D*(\d+)} $name -> lane]} {
    error "no lane index in macro name $name"
  }
  if {[regexp -nocase {high} $name]} {
    set half high
  } elseif {[regexp -nocase {low} $name]} {
    set half low
  } else {
    error "macro $name is neither the low nor the high half"
  }
  if {[dict exists $lane_macros $lane $half]} {
    error "two $half macros in lane $lane"
  }
  dict set lane_macros $lane $half $inst
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
}
set lanes [dict size $lane_macros]
foreach lane [dict keys $lane_macros] {
  if {$lane >= $lanes || [dict size [dict get $lane_macros $lane]] != 2} {
    error "lane $lane of $lanes lacks a macro pair"
  }
}
set centre_width [expr {$core_width - $lanes * $lane_width}]
puts [format "%d lanes of %.3f um, centre column %.3f um" $lanes $lane_width $centre_width]

# The macro pins are on M4 at a 0.096 um pitch from the macro's edge, so the macro's bottom
# edge goes on a multiple of the M4 track pitch, the nearest one below the north edge.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {double([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / $dbu}]
set macro_bottom [expr {floor(($core_top - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

foreach lane [lsort -integer [dict keys $lane_macros]] {
  set centre [expr {[lane_left $lane] + $lane_width / 2.0}]
  set low_left [expr {floor(($centre - $macro_width) / $site_width) * $site_width}]
  set high_left [expr {$low_left + $macro_width}]
  place_macro -macro_name [[dict get $lane_macros $lane low] getName] \
    -location [list $low_left $macro_bottom] -orientation R0 -exact
  place_macro -macro_name [[dict get $lane_macros $lane high] getName] \
    -location [list $high_left $macro_bottom] -orientation MY -exact
  puts [format "lane %d: macros at x %.3f and %.3f, y %.3f" $lane $low_left $high_left $macro_bottom]
}

# Rows and taps
# Rows are cut around the macros with the pin-side halo. The rows beside each pair stay, for
# the hold buffers of the macro inputs.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_pin_side -halo_width_y $macro_halo_south

# Pin regions
# The pin placer may centre a pin on a region's end, so each region is taken in by one track
# of the pin layer to keep the whole pin inside.
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
set pin_inset [expr {double([lindex [$pin_grid getGridX] 1] - [lindex [$pin_grid getGridX] 0]) / $dbu}]

# Request pins
# North edge between the halos of the two macros that face the centre column
set west_inner [dict get $lane_macros [expr {$lanes_west - 1}] high]
set east_inner [dict get $lane_macros $lanes_west low]
set request_left [expr {[[$west_inner getBBox] xMax] / double($dbu) + $macro_halo_pin_side + $pin_inset}]
set request_right [expr {[[$east_inner getBBox] xMin] / double($dbu) - $macro_halo_pin_side - $pin_inset}]
set_io_pin_constraint -pin_names {req_*} -region top:$request_left-$request_right

# Result pins
# South edge, centred under the centre column, where the collector sits
set result_middle [expr {[lane_left $lanes_west] - $centre_width / 2.0}]
set result_left [expr {$result_middle - $result_pin_span / 2.0 + $pin_inset}]
set result_right [expr {$result_middle + $result_pin_span / 2.0 - $pin_inset}]
set_io_pin_constraint -pin_names {res_*} -region bottom:$result_left-$result_right

# Clocks, resets, ring and scan
set_io_pin_constraint -pin_names {clk rst_n ring_* scan_*} -region left:*

save_stage 2_1_floorplan
