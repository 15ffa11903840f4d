# Liberty model of the final database at the one corner loaded

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 6_final
source [file join [file dirname [info script]] load.tcl]

if {[llength $corners] != 1} {
  error "a timing model is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) \
  [file join $::env(VIEW_DIR) $::env(TOP)_$corner.lib]
