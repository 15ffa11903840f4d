# Macro clock gates: setup and hold at each gate's enable, and the arrival at its macro pin

source [file join [file dirname [info script]] timing_setup.tcl]

set expected $::env(GATE_COUNT)
set rows_file $::env(GATE_ROWS)

# Gates that drive a register-file clock pin, directly or through one buffer
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set driver [driver_of [$inst findITerm $pin_name]]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set driver [driver_of [$driver findITerm A]]
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      lappend gates $driver "[$inst getName]/$pin_name"
    }
  }
}

set found [expr {[llength $gates] / 2}]
if {$found != $expected} {
  puts "FAIL found $found of $expected macro clock gates"
  exit 1
}

# Worst path to a gate's enable
proc worst_slack {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

set rows [open $rows_file w]
set failed 0
set setup_worst 1e18
set hold_worst 1e18
foreach {gate macro_pin} $gates {
  set enable [get_pins -of_objects [get_cells [$gate getName]] -filter "name == ENA"]
  set setup [worst_slack $enable max]
  set hold [worst_slack $enable min]
  if {$setup eq "" || $hold eq ""} {
    puts "FAIL no timed path to [get_full_name $enable]"
    set failed 1
    continue
  }
  set pin [get_pins [string map {\\ ""} $macro_pin]]
  set arrival [get_property $pin arrival_max_rise]
  set setup_worst [expr {min($setup_worst, $setup)}]
  set hold_worst [expr {min($hold_worst, $hold)}]
  puts $rows [format "%-2s %-42s %8.1f %8.1f %8.1f" $timing_corner [string map {\\ ""} $macro_pin] $setup $hold $arrival]
  if {$setup < 0 || $hold < 0} {
    puts "FAIL [$gate getName] enable slack $setup setup, $hold hold"
    set failed 1
  }
}
close $rows

if {$failed} {
  exit 1
}
puts [format "PASS %d macro clock gates at %s: worst enable setup %.1f ps, hold %.1f ps" $found $timing_corner $setup_worst $hold_worst]
