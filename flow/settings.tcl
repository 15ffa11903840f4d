# Layout settings of the dmu block, by stage

# Kit
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set macro_master fakeregfile_64x64

# Floorplan
# The outline is 4:1 and holds the scan netlist at 53% utilization. Lanes 0 and 1 lie west
# of the centre column and lanes 2 to 4 east of it.
set core_rows 222
set core_sites 4440
set lane_width 44.01
set lanes_west 2
set macro_halo_pin_side 3.0
set macro_halo_south 1.08
set result_pin_span 60.0

# Pin layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
# A LEF whose signal pins are copied in place of the pin placer's, for a grade in another's slot
set pin_reference_lef ""

# Taps
set tap_distance 25

# Power grid
# M9 straps every 10.8 um per rail feed the rails; two more of each rail cross every macro.
# Each M8 strap is centred on a rail of its own net, so that it merges with that rail's via
# stacks and clears those of the other rail. Over a macro an M8 strap must also keep clear of
# the stacked vias on the macro's M4 supply pins of the other net, which alternate every
# 0.768 um, so the grid script picks each net's row within one pitch that leaves the most
# room to those vias.
set rail_width 0.018
set strap_pitch 10.8
set strap_width 1.6
set m9_offset 2.7
set m8_width 0.144
set m8_min_via_clearance 0.5
set macro_strap_width 0.96
set macro_strap_pitch 4.0
set macro_strap_offset 1.0
# Via rules left out of the macros' stacks from M4 to M9. The M6_M5 rule only fits a
# minimum-width M5, so its via has one cut. Without it the stack takes the kit's VIA56 in a
# row of two cuts, as on every other level.
set macro_stack_excluded_vias {}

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

# Cells barred from every step, as in synthesis
# Repair adds no scan flops or clock gates, and no flop without a scan twin or of another
# threshold, since the scan swap matches DFFHQN to SDFH of the same cell family.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL}

# Placement
set place_density 0.62
set anchor_edge_margin 1.0
set tie_high_port TIEHIx1_ASAP7_75t_L/H
set tie_low_port TIELOx1_ASAP7_75t_L/L
set tie_separation 0.5

# Clock tree, in ps
# The macros' clock pins join the register tree after it is built.
set macro_clock_pin_names {rclk wclk}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_max_skew 30
set cts_max_slew 60

# Timing repair, in ps
# The flow's hold figure at the fast corner lies within 1 ps of sign-off's, so 10 ps of margin
# is enough. At 20 ps almost every scan hop took a buffer, 8,194 in all.
set setup_margin 0
set hold_margin 10
set hold_buffer_percent 25

# Detailed routing
# It starts only within 2% of the core period of setup closure.
set route_entry_slack -22

# Fillers of both thresholds, widest first
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
# A grade's own file overrides the settings above that it changes.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
