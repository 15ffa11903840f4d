# Layout settings of the memory test derivative: the low-power derivative's

source [file join [file dirname [info script]] dmu_low_power.tcl]

# Macro clock taps
# The fast corner's aim for each register-file clock pin is the mean arrival of the registers that
# launch into that port's inputs, rather than of all the registers.
set macro_clock_tap_aim launch
