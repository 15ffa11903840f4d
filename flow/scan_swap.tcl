# Scan flops: every DFFHQN becomes the mux-D SDFH of the same drive strength

set ::env(STAGE_INPUT) 2_2_grid
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Flops
# SDFH has QN only, like DFFHQN, so the data polarity is kept. The reset synchronizer flops
# (DFFASRHQN) have no scan twin and stay as they are. Any other register is an error.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend unscanned [$inst getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    error "register [$inst getName] of $master_name has no scan flop"
  }
}

# Reset synchronizers
# Exactly the two two-flop synchronizers of rst_n and ring_rst_n stay off the chains.
puts "scan swap: $swapped flops, [llength $unscanned] left off the chains:"
foreach name [lsort $unscanned] {
  puts "  $name"
}
if {[llength $unscanned] != 4} {
  error "expected 4 reset synchronizer flops off the chains, found [llength $unscanned]"
}

global_connect
save_stage 2_3_scan_swap
