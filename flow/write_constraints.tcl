# Constraints of one mode as read on the final database

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 6_final
source [file join [file dirname [info script]] load.tcl]

write_sdc [file join $::env(VIEW_DIR) $::env(TOP)_$::env(VIEW_MODE).sdc]
