# ECO 2: the final database, DEF and netlist, then timing on extracted wires

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 6_2_route
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir load.tcl]
source [file join $flow_dir reports.tcl]

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $filler_cells [stage_path 6_final v]

# Final timing
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage_timing 6_final
