# LEF abstract of the final database

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 6_final
source [file join [file dirname [info script]] load.tcl]

write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $::env(TOP).lef]
