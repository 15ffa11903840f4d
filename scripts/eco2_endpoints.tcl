# Setup and hold at the endpoints that ECO 2 changes: the job counter's clock-gate enable and the
# D inputs of the five enable flops

source [file join [file dirname [info script]] timing_setup.tcl]

set pins [concat [get_pins -quiet u_counters.u_jobs_gate.u_cell/ENA] [get_pins -quiet u_ring.lane_enable*/D]]
puts "timing: $::env(TIMING_CORNER) corner, [llength $pins] endpoints of ECO 2"
if {[llength $pins] != 6} {
  puts "FAIL expected 6 endpoints (the gate's enable and five D inputs), found [llength $pins]"
  exit 1
}

foreach kind {max min} {
  report_checks -to $pins -path_delay $kind -group_path_count 6 -endpoint_path_count 1 -format end -digits 1
}
foreach kind {max min} {
  report_checks -to [lindex $pins 0] -path_delay $kind -fields {slew cap fanout} -digits 1
}

# The changed legs: the counter flops through the spares to the gate's enable, and the ring bits
# through the spares to the enable flops
foreach kind {max min} {
  report_checks -from [get_pins {u_counters.delivered_seen*/CLK u_counters.exception_seen*/CLK}] -to [lindex $pins 0] \
    -path_delay $kind -fields {slew cap fanout} -digits 1
  report_checks -from [get_pins u_ring.ring_data*/CLK] -to [lrange $pins 1 end] -path_delay $kind -fields {slew cap fanout} -digits 1
}
