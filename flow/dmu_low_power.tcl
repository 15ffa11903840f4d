# Layout settings of the low-power derivative: the compact derivative's, with release 1.4's pins

source [file join [file dirname [info script]] dmu_compact.tcl]

# Pins
# The level takes release 1.4's place, so its signal pins are copied from that release's LEF.
set pin_reference_lef views/dmu_compact_eco2/dmu.lef

# Macro clock gates
# Each gate is placed this far beyond its pin's clock buffer, and its clock input may hang on
# any net of the tree driven within the reach.
set macro_clock_gate_offset 2.5
set macro_clock_tap_reach 30.0
