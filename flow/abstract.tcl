# LEF abstract of the final database

set ::clock_tree_built 1
set ::env(STAGE_INPUT) 6_final
source [file join [file dirname [info script]] load.tcl]

# Clock pins
foreach name {clk ring_clk} {
  [$block findBTerm $name] setSigType CLOCK
}

set lef [file join $::env(VIEW_DIR) $::env(TOP).lef]
write_abstract_lef -bloat_occupied_layers $lef.raw

# Obstructions on M1 to M7 only, clipped to the outline
# The M8 and M9 metal is all supply straps, which the abstract gives as pins, so the top may
# run its own straps and wires there. The bloated obstructions reach 40 nm past the outline,
# where an abutting neighbour would see them, and the implant layers are no concern of the top.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

set input [open $lef.raw]
set output [open $lef w]
puts $output "# Written by 'make views' (flow/abstract.tcl) from the routed layout"
gets $input
set in_obs 0
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $obstruction_layers}]
    if {!$keep} {
      continue
    }
  } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    if {!$keep} {
      continue
    }
    set x1 [expr {max($x1, 0)}]
    set y1 [expr {max($y1, 0)}]
    set x2 [expr {min($x2, $width)}]
    set y2 [expr {min($y2, $height)}]
    set line [format "%sRECT  %s %s %s %s ;" $indent $x1 $y1 $x2 $y2]
  } elseif {$in_obs && !$keep} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.raw
