# Libraries, the previous stage and the constraints

source [file join [file dirname [info script]] settings.tcl]

proc stage_path {name suffix} {
  return [file join $::env(LAYOUT_DIR) $name.$suffix]
}

# Design
if {[info exists ::env(STAGE_INPUT)]} {
  read_db [stage_path $::env(STAGE_INPUT) odb]
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# Corners
# Slow for setup, fast for hold, both with every threshold in use. The register file has
# one Liberty view, so both corners read it. A session for one corner's timing view names
# that corner alone.
if {[info exists ::env(LAYOUT_CORNERS)]} {
  set corners $::env(LAYOUT_CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

if {![info exists ::env(STAGE_INPUT)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# Constraints
# Behind the clock tree the port budgets take a reference pin near the registers' mean clock
# arrival, so a stage after the tree sets clock_tree_built before the constraints are read.
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells

# Wire values
# Estimates follow the extraction rules, so that they foretell the extracted timing. A
# set_wire_rc after the rules would replace them for every net, and the clock trunks are
# priced by the layers they are routed on in any case.
source [file join $platform_dir setRC.tcl]
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Saves a stage as database and DEF
proc save_stage {name} {
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
}
