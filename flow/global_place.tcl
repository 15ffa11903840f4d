# First global placement, for stitching the scan chains by location

set ::env(STAGE_INPUT) 2_3_scan_swap
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_placement -density $place_density

save_stage 3_1_place_global
