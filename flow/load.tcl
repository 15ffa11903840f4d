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
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {![info exists ::env(STAGE_INPUT)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# Constraints and wire values
read_sdc $::env(SDC)
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Saves a stage as database and DEF
proc save_stage {name} {
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
}
