# Layout settings of the dmu block, by stage

# Kit
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set macro_master fakeregfile_64x64

# Floorplan
# The outline is 4:1, from the first area estimate at 53% utilization.
set core_rows 226
set core_sites 4520
set centre_width 18.0
set macro_halo_pin_side 3.0
set macro_halo_south 1.08
set min_row_beside_macros 14.0
set result_pin_span 60.0

# Pin layers
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_distance 25

# Power grid
# M9 straps every 10.8 um per rail feed the rails; two more of each rail cross every macro.
# M8 straps sit midway between rails, and the ground and power straps are 19 rows apart.
set rail_width 0.018
set strap_pitch 10.8
set strap_width 1.6
set m9_offset 2.7
set m8_width 0.144
set m8_offset [expr {10.5 * 0.27 - $m8_width / 2.0}]
set m8_spacing [expr {19 * 0.27 - $m8_width}]
set macro_strap_width 0.96
set macro_strap_pitch 4.0
set macro_strap_offset 1.0

# Scan
set scan_core_chains 8
set scan_core_clock clk
set scan_ring_clock ring_clk
set scan_enable_port scan_en

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
