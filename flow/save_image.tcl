# Picture of a placed stage, from its DEF: cells, macros and pins, without wires

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}

# Below about 0.26 um a pixel the cells are no longer drawn
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
