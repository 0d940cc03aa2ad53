set results $::env(FLOW_RESULTS)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set stage $::env(FLOW_PICTURE_STAGE)
read_def $results/$stage.def

# about 900 pixels across, whatever the die
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$width / 900.0}]

# cells and pins show better without the supply straps
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$stage.png
