# Loads a placed or routed DEF for timing at one corner, with SPEF or estimated parasitics

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
set block [ord::get_db_block]
set timing_corner $::env(TIMING_CORNER)

# Clock tree
# Before the tree the free-running registers sit on the clock port's own net, and a net reaches
# hundreds of sinks. After it, every register hangs on a buffer or gate, and no clock net drives
# more than a leaf cluster. The limit is twice the tree builder's largest cluster, since an ECO
# adds its flops to existing leaves (the holding register's leaf went from 64 to 67 sinks).
set leaf_limit 128
set clock_sinks [dict create]
set on_port 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict incr clock_sinks [[$clock_pin getNet] getName]
  if {[llength [[$clock_pin getNet] getBTerms]] > 0} {
    incr on_port
  }
}
set largest_leaf [tcl::mathfunc::max 0 {*}[dict values $clock_sinks]]
set clock_tree_built [expr {$largest_leaf > 0 && $largest_leaf <= $leaf_limit && $on_port == 0}]

# Constraints
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built $clock_tree_built
read_sdc $::env(TIMING_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clock_note "propagated clocks"
} else {
  set clock_note "ideal clocks, no clock tree (largest clock net $largest_leaf sinks, $on_port on a port's net)"
}

# Parasitics
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  set parasitics_note "parasitics from [file tail $::env(TIMING_SPEF)]"
} else {
  source $::env(TIMING_RC)
  estimate_parasitics -placement
  set parasitics_note "parasitics estimated from placement"
}
set timing_note "$timing_corner corner, $parasitics_note, $clock_note, [file tail $::env(TIMING_DEF)]"
puts "timing: $timing_note"
