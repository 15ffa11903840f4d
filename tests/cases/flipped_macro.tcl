# Bad floorplan: lane 2's high register file macro unflipped, its pins facing west

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CASE_INPUT)

set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {lane\D*2\D.*high} $name]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "flipped $name to R0"
    incr flipped
  }
}
if {$flipped != 1} {
  error "found $flipped high macros of lane 2"
}

write_def $::env(CASE_OUTPUT)
