# Scan chains stitched by location: eight on clk, one on ring_clk

set ::env(STAGE_INPUT) 3_1_place_global
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

# Scan flops by clock
set flops [scan_flops]
set core_flops [dict get $flops $scan_core_clock]
set ring_flops [dict get $flops $scan_ring_clock]

# Orders a band of flops out along its lower half and back along its upper half, so that the
# chain starts and ends near the west edge
proc order_band {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  set chain {}
  foreach flop [concat $outward $back] {
    lappend chain [lindex $flop 0]
  }
  return $chain
}

# Core chains
# The clk flops are cut into eight horizontal bands of equal count.
set core_flops [lsort -integer -index 2 $core_flops]
set core_count [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set end [expr {($chain + 1) * $core_count / $scan_core_chains}]
  lappend chains [list $chain $scan_core_clock [order_band [lrange $core_flops $start [expr {$end - 1}]]]]
  set start $end
}

# Ring chain
lappend chains [list $scan_core_chains $scan_ring_clock [order_band $ring_flops]]

# Stitching
# SDFH captures the inverse of SI, so the chain inverts at every flop.
foreach entry $chains {
  lassign $entry index clock flops
  set flops [end_off_synchronizer $flops $clock]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_scan_out $index $previous
  puts [format "chain %d on %s: %d flops" $index $clock [llength $flops]]
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}

save_stage 3_2_scan_stitch
