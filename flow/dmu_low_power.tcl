# Layout settings of the low-power derivative: the compact derivative's, with release 1.4's pins

source [file join [file dirname [info script]] dmu_compact.tcl]

# Pins
# The level takes release 1.4's place, so its signal pins are copied from that release's LEF.
set pin_reference_lef views/dmu_compact_eco2/dmu.lef

# Macro clock gates
# Each gate is placed this far beyond its pin's clock buffer, and its clock input may hang on any
# net of the tree with a pin within the reach. The clock buffer is the tree's own: larger and
# smaller ones were 2 to 10 ps slower into the 25 fF pin. Two passes settle the taps, which load
# the nets that they join.
set macro_clock_gate_offset 2.5
set macro_clock_tap_reach 60.0
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_passes 2
