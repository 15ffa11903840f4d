# Picture of a layout stage from its DEF: cells, macros, pins and the wires of the layers named

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(IMAGE_LAYERS)} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]

# Below about 0.26 um a pixel the cells are no longer drawn
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
