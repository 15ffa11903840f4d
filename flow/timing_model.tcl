# Liberty model of the final database at the one corner loaded

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 6_final
source [file join [file dirname [info script]] load.tcl]

if {[llength $corners] != 1} {
  error "a timing model is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set lib [file join $::env(VIEW_DIR) $::env(TOP)_$corner.lib]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $lib.raw

# Macro footprint as the cell area
# The model's own area is the sum of the cells inside, which understates what the macro takes.
set die [$block getDieArea]
set area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]

set input [open $lib.raw]
set output [open $lib w]
puts $output "/* Written by 'make views' (flow/timing_model.tcl) from the routed layout, $corner corner, func mode */"
gets $input
set areas 0
while {[gets $input line] >= 0} {
  if {[regsub {^(\s*area\s*:\s*)[0-9.]+(\s*;)} $line "\\1$area\\2" line]} {
    incr areas
  }
  puts $output $line
}
close $input
close $output
file delete $lib.raw
if {$areas != 1} {
  error "found $areas area attributes in the timing model, not one"
}
