# Fillers, the final database, DEF and netlist, then timing on extracted wires

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 5_2_route
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Fillers
# Every gap of every row is filled, so that each n-well runs on to a tap.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $filler_cells [stage_path 6_final v]

# Final timing
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage_timing 6_final
