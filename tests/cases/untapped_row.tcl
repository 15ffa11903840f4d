# Bad floorplan: the row beside lane 2's low macro pins, at the macro's mid-height, keeps only
# its west endcap, so its east end lies about 41 um from a tap

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {lane\D*2\D.*low} [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  error "no low macro in lane 2"
}

# Row slot at the macro's mid-height, and the row that ends at its west halo
set macro_box [$macro getBBox]
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
set slot [expr {$core_bottom + ($middle - $core_bottom) / $row_height * $row_height}]
set row_box ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $slot && [$box xMax] <= [$macro_box xMin] && ($row_box eq "" || [$box xMax] > [$row_box xMax])} {
    set row_box $box
    set row_name [$row getName]
  }
}
if {$row_box eq ""} {
  error "no row west of [$macro getName] at y $slot"
}

set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box yMin] == $slot &&
      [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
    lappend taps [list [$box xMin] $inst]
  }
}
set taps [lsort -integer -index 0 $taps]
if {[llength $taps] < 2} {
  error "$row_name has [llength $taps] taps"
}
foreach tap [lrange $taps 1 end] {
  odb::dbInst_destroy [lindex $tap 1]
}
puts "removed [expr {[llength $taps] - 1}] taps from $row_name, kept [[lindex $taps 0 1] getName]"

write_def $::env(CASE_OUTPUT)
