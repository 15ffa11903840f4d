# Spare cells for metal-only changes
#
# Groups of tied-off gates, one clock gate and scan flops go into every lane and the centre
# column after global placement, so that a change of ECO 1's size (15 flops and about 40 gates)
# finds its cells within about 20 um in any one lane or in the centre column. The gates are
# dont_touch. The flops are not, because the scan stitch and the tree builder must connect
# them: they are clocked from the tree, stitched into the chains with their scan enable on
# scan_en, and only their D input is tied. A group of ring clock flops sits by the ring logic.

set db [ord::get_db]
set core [$block getCoreArea]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_orient [dict create]
foreach row [$block getRows] {
  dict set spare_orient [[$row getBBox] yMin] [$row getOrient]
}

proc spare_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare cell $name in the libraries"
  }
  return $master
}

proc spare_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name for the spare flops"
  }
  return [$bterm getNet]
}

# Places a group's cells in three rows around x, y (um), ties every input that has no net,
# and returns the count of cells
proc add_spare_group {group x y cells clock} {
  global block dbu spare_tie_cell row_height_dbu site_width_dbu spare_orient core scan_enable_port
  set tie [odb::dbInst_create $block [spare_master $spare_tie_cell] ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie setDoNotTouch 1

  set insts [list $tie]
  foreach {master_name count} $cells {
    regsub {_ASAP7_75t_\w+$} $master_name {} base
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [spare_master $master_name] ${group}_${base}_$index]
      set flop [regexp {^SDF} $master_name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin eq "CLK"} {
          $iterm connect [spare_net $clock]
        } elseif {$flop && $pin eq "SE"} {
          $iterm connect [spare_net $scan_enable_port]
        } elseif {$flop && $pin eq "SI"} {
          continue
        } else {
          $iterm connect $tie_net
        }
      }
      if {$flop} {
        # The output gets a net of its own for the scan stitch to continue the chain on
        [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
      } else {
        $inst setDoNotTouch 1
      }
      lappend insts $inst
    }
  }

  $tie_net setDoNotTouch 1

  # Three rows, each filled to the group's width in turn, centred on the group's point
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set row_width [expr {$total / 3 + 2 * $site_width_dbu}]
  set x0 [expr {round($x * $dbu) - $row_width / 2}]
  set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $row_width))}]
  set x0 [expr {$x0 / $site_width_dbu * $site_width_dbu}]
  set y0 [expr {(round($y * $dbu) - [$core yMin]) / $row_height_dbu * $row_height_dbu + [$core yMin] - $row_height_dbu}]
  set y0 [expr {max([$core yMin], min($y0, [$core yMax] - 3 * $row_height_dbu))}]
  set row 0
  set cursor $x0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $x0 + $row_width && $row < 2} {
      incr row
      set cursor $x0
    }
    set row_y [expr {$y0 + $row * $row_height_dbu}]
    $inst setOrient [dict get $spare_orient $row_y]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor $width
  }
  puts [format "spare group %s at x %.2f y %.2f: %d cells" $group $x $y [llength $insts]]
  return [llength $insts]
}

# Group places
# In a lane: under the macros at a quarter and three quarters of the lane's width, halfway
# down the rows below them, and in the middle of each row segment beside the pair. In the
# centre column: on its centre line at an eighth, three eighths, five eighths and seven eighths
# of the height.
proc um_of {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core_bottom [um_of [$core yMin]]
set core_top [um_of [$core yMax]]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp {lane\D*(\d+)} [$inst getName] -> lane
    dict set pairs $lane [expr {[regexp -nocase {high} [$inst getName]] ? "high" : "low"}] [$inst getBBox]
  }
}

set spare_cells 0
set centre_left ""
set centre_right ""
foreach lane [lsort -integer [dict keys $pairs]] {
  set low [dict get $pairs $lane low]
  set high [dict get $pairs $lane high]
  set centre [um_of [$low xMax]]
  set left [expr {$centre - $lane_width / 2.0}]
  set right [expr {$centre + $lane_width / 2.0}]
  set under [expr {($core_bottom + [um_of [$low yMin]]) / 2.0}]
  set beside [expr {([um_of [$low yMin]] + [um_of [$low yMax]]) / 2.0}]
  set west_segment [expr {($left + [um_of [$low xMin]] - $macro_halo_pin_side) / 2.0}]
  set east_segment [expr {([um_of [$high xMax]] + $macro_halo_pin_side + $right) / 2.0}]
  incr spare_cells [add_spare_group spare_lane${lane}_under_west [expr {$left + $lane_width / 4.0}] $under $spare_group_cells clk]
  incr spare_cells [add_spare_group spare_lane${lane}_under_east [expr {$left + 3.0 * $lane_width / 4.0}] $under $spare_group_cells clk]
  incr spare_cells [add_spare_group spare_lane${lane}_beside_low $west_segment $beside $spare_group_cells clk]
  incr spare_cells [add_spare_group spare_lane${lane}_beside_high $east_segment $beside $spare_group_cells clk]
  if {$lane == $lanes_west - 1} {
    set centre_left $right
  } elseif {$lane == $lanes_west} {
    set centre_right $left
  }
}
set centre_x [expr {($centre_left + $centre_right) / 2.0}]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$core_bottom + ($core_top - $core_bottom) * (2 * $index + 1) / 8.0}]
  incr spare_cells [add_spare_group spare_centre_$index $centre_x $y $spare_group_cells clk]
}

# Ring clock flops, at the mean place of the ring's own registers
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.} [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set ring_x [expr {$ring_x + [um_of [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set ring_y [expr {$ring_y + [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr ring_count
  }
}
if {$ring_count == 0} {
  error "no ring registers found for the ring clock spares"
}
incr spare_cells [add_spare_group spare_ring [expr {$ring_x / $ring_count}] [expr {$ring_y / $ring_count}] \
  [list SDFHx1_ASAP7_75t_L $spare_ring_flops] ring_clk]
puts "spare cells: $spare_cells"

# Supply pins of the new cells
global_connect
