# Worst setup and hold paths of each lane's accumulate loop at one corner

source [file join [file dirname [info script]] timing_setup.tcl]

set lanes $::env(LOOP_LANES)
set rows_file $::env(LOOP_ROWS)

# Loop registers by name
# Table read registers feed the digit adders, whose sums load the accumulator's digit and carry
# registers, which also feed back into the same adders.
set read_pins [dict create]
set state_clock_pins [dict create]
set state_data_pins [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.(u_table\.(low|high)_data|u_accumulator\.(digits|carries))\[\d+\]} $name -> lane group]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match u_table* $group] && $pin_name eq "CLK"} {
      dict lappend read_pins $lane $pin
    } elseif {[string match u_accumulator* $group] && $pin_name eq "CLK"} {
      dict lappend state_clock_pins $lane $pin
    } elseif {[string match u_accumulator* $group] && $pin_name eq "D"} {
      dict lappend state_data_pins $lane $pin
    }
  }
}

# Worst path of one kind, as slack, start and end register
proc worst {from to kind} {
  set paths [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub {^g_lane\[\d+\]\.u_lane\.} $start {} start
  regsub {^g_lane\[\d+\]\.u_lane\.} $end {} end
  regsub {\$_[A-Z_0-9]+/\w+$} $start {} start
  regsub {\$_[A-Z_0-9]+/\w+$} $end {} end
  return [list [get_property $path slack] $start $end]
}

set missing 0
set rows {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $read_pins $lane]} {
    puts "FAIL lane $lane: no table read registers found"
    incr missing
    continue
  }
  if {![dict exists $state_clock_pins $lane] || ![dict exists $state_data_pins $lane]} {
    puts "FAIL lane $lane: no accumulator digit or carry registers found"
    incr missing
    continue
  }
  set to [dict get $state_data_pins $lane]
  foreach {loop from} [list "table read -> accumulator" [dict get $read_pins $lane] \
                           "accumulator -> accumulator" [dict get $state_clock_pins $lane]] {
    set setup [worst $from $to max]
    set hold [worst $from $to min]
    if {$setup eq {} || $hold eq {}} {
      puts "FAIL lane $lane: no setup or hold path $loop"
      incr missing
      continue
    }
    lassign $setup setup_slack setup_start setup_end
    lassign $hold hold_slack hold_start hold_end
    lappend rows [format "%-4d %-27s %-6s %8.1f %8.1f  %s -> %s | %s -> %s" \
      $lane $loop $timing_corner $setup_slack $hold_slack $setup_start $setup_end $hold_start $hold_end]
  }
}

set out [open $rows_file w]
puts $out "# $timing_note"
foreach row $rows {
  puts $out $row
}
close $out

if {$missing > 0} {
  puts "FAIL accumulate loop paths missing in $missing cases"
  exit 1
}
puts "loop rows for $timing_corner written to $rows_file"
