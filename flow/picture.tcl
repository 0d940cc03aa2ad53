set results $::env(FLOW_RESULTS)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set stage $::env(FLOW_PICTURE_STAGE)
read_def $results/$stage.def

# cells and pins show better without the supply straps
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/$stage.png
