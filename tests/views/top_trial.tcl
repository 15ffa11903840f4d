# Trial top: the committed LEF and slow Liberty placed and every macro pin routed from a top pin

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set views $::env(TRIAL_VIEWS)
read_lef $views/dmu.lef
read_liberty $views/dmu_slow.lib
read_verilog tests/views/top_trial.v
link_design top

# Floorplan with the macro on the top's track grid
# The macro's pins lie on its own M4 and M5 tracks, so its origin must sit on a multiple of
# the 0.048 um pitch of both layers for the top's tracks to meet them.
initialize_floorplan -die_area {0 0 300 100} -core_area {10 10 290 90} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_dmu -location $::env(TRIAL_ORIGIN) -orientation R0 -status FIRM
place_pins -hor_layers M4 -ver_layers M5

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(TRIAL_DIR)/drc.rpt

# Every macro pin reached
set block [ord::get_db_block]
set pins 0
set routed 0
foreach iterm [[$block findInst u_dmu] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set report [read [open $::env(TRIAL_DIR)/drc.rpt]]
set violations [regexp -all {violation type} $report]
puts "trial top: $routed of $pins macro pins routed, $violations router violations"
if {$pins != 437 || $routed != $pins || $violations != 0} {
  puts "FAIL trial top"
  exit 1
}
puts "PASS trial top"
