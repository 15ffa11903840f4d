# Bad floorplan: lane 2's macro pair moved west off its centre line, into the centre column

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {lane\D*(1|2)\D.*(low|high)} [$inst getName] -> lane half]} {
    dict set pairs $lane $half $inst
  }
}
foreach lane {1 2} {
  if {![dict exists $pairs $lane low] || ![dict exists $pairs $lane high]} {
    error "no macro pair in lane $lane"
  }
}

# The pair goes midway between lane 1's pair and its own, on the site grid
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set lane1_centre [[[dict get $pairs 1 low] getBBox] xMax]
set lane2_centre [[[dict get $pairs 2 low] getBBox] xMax]
set shift [expr {($lane1_centre - $lane2_centre) / 2 / $site_width * $site_width}]
foreach half {low high} {
  set inst [dict get $pairs 2 $half]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
  puts "moved [$inst getName] by [expr {double($shift) / [$block getDbUnitsPerMicron]}] um"
}

write_def $::env(CASE_OUTPUT)
