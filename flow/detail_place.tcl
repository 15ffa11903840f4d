# Timing-driven global placement, electrical repair and legal placement

set ::env(STAGE_INPUT) 3_2_scan_stitch
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Placement
# Starts from the first placement, which the chains were stitched to.
global_placement -timing_driven -skip_initial_place -density $place_density

# The lanes' datapath anchors go to the legalizer and to repair like any other cell
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "$released anchored flops released"

# Tie cells
# The register files' write masks are tied high, 64 pins a macro. Each load gets a tie cell
# of its own beside it, so no tie net crosses the die and repair puts no buffers behind one.
repair_tie_fanout -separation $tie_separation $tie_high_port
repair_tie_fanout -separation $tie_separation $tie_low_port

# Port buffers
# Every signal port gets a buffer of its own at its pin, and later repairs keep it, so that
# no port meets logic directly.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose

# Placed timing, ideal clocks
estimate_parasitics -placement
report_stage_timing 3_3_place_detail

save_stage 3_3_place_detail
