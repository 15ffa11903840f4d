# Cell area of each lane, by logic and by place, for sizing the lane columns

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LANE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc value_or_zero {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} || [regexp {^(FILLER|TAP)} [$master getName]]}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Logic of each lane
# A gate belongs to a lane when every register or macro input that it feeds, through gates
# only, is that lane's (by the g_lane[N] name). Gates that also feed another lane or the
# shared units count as shared, and so do clock-tree and scan-path buffers, which feed only
# clock and scan pins.
set owners [dict create]
set register_area [dict create]
foreach inst [$block getInsts] {
  if {[physical_only $inst] || ![is_register $inst]} {
    continue
  }
  set owner [expr {[regexp {^g_lane\\\[(\d+)\\\]} [$inst getName] -> lane] ? $lane : "shared"}]
  if {![[$inst getMaster] isBlock]} {
    dict set register_area $owner [expr {[value_or_zero $register_area $owner] + [area_of $inst]}]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SI SE rclk wclk}} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_register $driver]} {
        continue
      }
      dict set owners [$driver getName] $owner 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
set logic_area [dict create]
set total 0.0
foreach inst [$block getInsts] {
  if {[physical_only $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set total [expr {$total + [area_of $inst]}]
  if {[is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set owner shared
  if {[dict exists $owners $name] && [dict size [dict get $owners $name]] == 1} {
    set owner [lindex [dict keys [dict get $owners $name]] 0]
  }
  dict set logic_area $owner [expr {[value_or_zero $logic_area $owner] + [area_of $inst]}]
}
puts "logic of each lane, by register fan-in (um2):"
foreach owner [concat [lsort -integer [lsearch -all -inline -not [dict keys $register_area] shared]] shared] {
  set registers [value_or_zero $register_area $owner]
  set logic [value_or_zero $logic_area $owner]
  puts [format "  %-7s registers %7.1f  gates %7.1f  total %7.1f" $owner $registers $logic [expr {$registers + $logic}]]
}
puts [format "  all cells %.1f" $total]

# Placed density of each column
# Cells by their centre, rows by their sites, over the lane columns and the centre column.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    incr macro_count
  }
}
set lane_count [expr {$macro_count / 2}]
set centre_width [expr {$core_width - $lane_count * $lane_width}]
proc column_of {x} {
  global core_left lane_width centre_width lanes_west
  set offset [expr {$x - $core_left}]
  if {$offset < $lanes_west * $lane_width} {
    return [expr {int($offset / $lane_width)}]
  }
  if {$offset < $lanes_west * $lane_width + $centre_width} {
    return centre
  }
  return [expr {$lanes_west + int(($offset - $lanes_west * $lane_width - $centre_width) / $lane_width)}]
}
set cell_area [dict create]
foreach inst [$block getInsts] {
  if {[physical_only $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [column_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  dict set cell_area $column [expr {[value_or_zero $cell_area $column] + [area_of $inst]}]
}
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set height [expr {double([$box dy]) / $dbu}]
  for {set x [expr {[$box xMin] + $site / 2}]} {$x < [$box xMax]} {incr x $site} {
    set column [column_of [expr {double($x) / $dbu}]]
    dict set row_area $column [expr {[value_or_zero $row_area $column] + double($site) / $dbu * $height}]
  }
}
puts [format "placed density of each column, lanes of %.3f um and a centre column of %.3f um:" $lane_width $centre_width]
set columns {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane == $lanes_west} {
    lappend columns centre
  }
  lappend columns $lane
}
foreach column $columns {
  set cells [value_or_zero $cell_area $column]
  set rows [value_or_zero $row_area $column]
  puts [format "  %-7s cells %7.1f um2 in %7.1f um2 of rows, %5.1f%%" $column $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
