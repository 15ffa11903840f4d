# Layout settings of the 1,000 MHz grade, where they differ from the release's

# Signal pins
# Release 1.1's, so that the grade fits its slot.
set pin_reference_lef views/eco1/dmu.lef

# Power grid
set macro_stack_excluded_vias {M6_M5}

# Detailed routing
# It starts only within 2% of the core period of setup closure.
set route_entry_slack -20
