# Synthesis of the dmu block at the slow corner
# Inputs come from the environment, set by tools.mk.

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT and SLVT standard cells at SS; the macro comes last, as the first library sets the units.
read_liberty {*}$::env(SYNTH_LIBS)

# Cells kept out of the netlist
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT share
# The price of leakage decides how far synthesis trades LVT cells for faster SLVT twins.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Constraints
# A grade's constraints source the shared files of the folder above their own.
set sdc_dirs [list -read_dir $::env(SYNTH_SDC_HELPER_DIR) -read_dir [file dirname [file dirname [file normalize $::env(SYNTH_SDC)]]]]
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Margin for layout
# Synthesis builds to a late derate above the constraints' own, which leaves room for wires,
# the scan multiplexer and repair.
set_timing_derate -late -cell_delay $::env(SYNTH_LATE_DERATE)

synthesize -stages $out_dir/stages

# Reports, against the constraints alone
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Cell mix
set counts [dict create cells 0 flops 0 clock_gates 0 slvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[string match DFF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
}
set summary [open $out_dir/summary.txt w]
dict for {name value} $counts {
  puts $summary "$name $value"
}
puts $summary [format "slvt_share %.4f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
if {[worst_slack -max] > 1e20} {
  error "no path is timed: the constraints were not read"
}

# Netlist and hints for the equivalence check
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
