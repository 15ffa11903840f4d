# Bad spare spread: lane 2's spare group under the east half of the lane taken out

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# The group's flops sit on scan chains, so each one's scan input is handed to its successor
# first, and the chains stay whole without the group.
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_lane2_under_east_* [$inst getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set qn [$inst findITerm QN]
  if {$si ne "NULL" && [$si getNet] ne "NULL" && [$qn getNet] ne "NULL"} {
    set chain_in [$si getNet]
    set chain_out [$qn getNet]
    foreach iterm [$chain_out getITerms] {
      if {$iterm ne $qn} {
        $iterm disconnect
        $iterm connect $chain_in
      }
    }
    foreach bterm [$chain_out getBTerms] {
      $bterm disconnect
      $bterm connect $chain_in
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} {
  error "no spare group spare_lane2_under_east in the layout"
}
puts "removed $removed cells of spare_lane2_under_east"

write_def $::env(CASE_OUTPUT)
