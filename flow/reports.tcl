# Stage reports: slack at each corner, cells, area and the worst paths

# Report file of a stage
proc report_path {name} {
  return [file join $::env(LAYOUT_DIR) reports $name.rpt]
}

# Cell count, SLVT share and cell area, without taps, fillers and macros
proc cell_figures {} {
  set cells 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $cells $slvt $area]
}

# Latency and skew of the clock trees at each corner, added to a report
proc append_clock_trees {path} {
  foreach corner $::corners {
    set stream [open $path a]
    puts $stream "\nClock trees at the $corner corner"
    close $stream
    report_clock_latency -scenes $corner -digits 1 >> $path
    report_clock_skew -scenes $corner -digits 1 >> $path
  }
}

# A report of the clock trees alone
proc report_clock_trees {name} {
  set path [report_path $name]
  file mkdir [file dirname $path]
  close [open $path w]
  append_clock_trees $path
}

# Slack at each corner and the cell figures, then the trees, limits and worst paths
proc report_stage_timing {name} {
  set path [report_path $name]
  file mkdir [file dirname $path]
  set stream [open $path w]
  foreach corner $::corners {
    puts $stream [format "%s setup: worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
    puts $stream [format "%s hold: worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  lassign [cell_figures] cells slvt area
  puts $stream [format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2" $cells $slvt [expr {100.0 * $slvt / $cells}] $area]
  close $stream

  report_design_area >> $path
  append_clock_trees $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $path
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $path
  }
  foreach corner $::corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $path
  }
  puts "[file tail $path]:"
  set stream [open $path]
  puts [join [lrange [split [read $stream] \n] 0 [expr {2 * [llength $::corners]}]] \n]
  close $stream
}
