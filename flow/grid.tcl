# Power grid: M1 and M2 rails, M9 and M8 straps, stacked vias down to the rails and the macros,
# then the signal pins

set ::env(STAGE_INPUT) 2_1_floorplan
source [file join [file dirname [info script]] load.tcl]

set stack_cut_pitch 0.078
set strap_cut_pitch 0.114

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The grid is built in three passes. A via stack only passes a layer of its own grid where
# that grid has a strap, so straps on M8 would cut the rail stacks to M9. Each pass takes the
# wires of the earlier ones as given.
# The default via arrays put V6 cuts 34 nm apart, where the rules want 45, and break the
# wire rules of the GDS between the M8 and M9 straps, so both get a wider cut pitch.

# Macro straps
# The macro supply pins run east-west on M4. Two M9 straps of each rail cross every macro,
# with stacked vias down to the pins. Straps closer than 1 um to the high macro's west edge,
# where the pair abuts, are dropped, so the set starts 1 um in.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name macros -macro -cells [list $macro_master] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M9 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch $stack_cut_pitch
pdngen -skip_trim -dont_add_pins
pdngen -reset

# Rails and M9 straps
# The rail stacks are two cuts wide, so that they block few M3, M5 and M7 tracks.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $stack_cut_pitch
pdngen -dont_add_pins
pdngen -reset

# M8 straps
# Each lies midway between two rails, narrow enough to clear the rail stacks on both sides.
# The gap between the ground and the power strap is an odd number of rows for the same reason.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $strap_pitch -offset $m8_offset \
  -spacing $m8_spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $strap_cut_pitch
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch $strap_cut_pitch
pdngen -dont_add_pins

# Supply pins
# Every M8 and M9 strap is a pin of its rail, the straps over the macros too, so that the
# macros draw their current straight from the parent's grid. A strap's end may reach past
# the die to enclose the via on the outermost rail, so its pin is cut at the die's edge.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] in {M8 M9}} {
        odb::dbBox_create $bpin $layer [expr {max([$sbox xMin], [$die xMin])}] [expr {max([$sbox yMin], [$die yMin])}] \
          [expr {min([$sbox xMax], [$die xMax])}] [expr {min([$sbox yMax], [$die yMax])}]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

# Signal pins
# They go into the floorplan's regions only now, so that the pin placer keeps them clear of
# the via stacks on the outermost rails.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 2_2_grid
