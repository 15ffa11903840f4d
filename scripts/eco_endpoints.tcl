# Setup and hold at the data and scan inputs of the registers that ECO 1 added or changed

source [file join [file dirname [info script]] timing_setup.tcl]

set pins {}
foreach pattern {*output_lane* *lane_seen* *last_lane* *held_lane* *snapshot_lane* *ring_data?5?$* *ring_data?6?$* *ring_data?7?$*} {
  foreach pin_name {D SI} {
    foreach pin [get_pins -quiet $pattern/$pin_name] {
      lappend pins $pin
    }
  }
}
puts "timing: $::env(TIMING_CORNER) corner, [llength $pins] endpoints of the ECO's registers"
if {[llength $pins] != 36} {
  puts "FAIL expected 36 endpoints (18 registers, D and SI), found [llength $pins]"
  exit 1
}

foreach kind {max min} {
  report_checks -to $pins -path_delay $kind -group_path_count 36 -endpoint_path_count 1 -format end -digits 1
}
