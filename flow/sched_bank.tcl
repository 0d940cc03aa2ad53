set top_module sched_bank
set site asap7sc7p5t

# core size
# Repair, the clock tree and hold buffers added 18% to the synthesized cell area by detailed
# placement in the first runs, and a few percent more are expected after the tree, so the core
# is sized for the synthesized area times this growth. The floorplan check holds that estimate
# to the same band as the placed figure, since a core held to the outline goal sits above it.
set target_utilization 0.54
set utilization_tolerance 0.02
set placement_growth 1.22
set core_margin 1.08

# The outline was frozen with the RTL at 22,700 um2 of die, the specification's goal. Later RTL
# that needs more is held to that area and placed a little above the target utilization. Such a
# core is one row lower than the square and wider, because two banks and the channel set the
# top's height, and the top's 1.6:1 outline has its own goal.
set outline_goal 22700.0

# sublist macros, taken by name
set macro_master fakeram7_64x256
set macro_halo 2.16
set macro_places {{west south MY} {west north MY} {east south R0}}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_edge top
set pin_span 24
set pin_corner_gap 2
set pin_layer M5

# routing and grid
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6
set clock_wire_layer M5

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in scan_si
set scan_out scan_so
set scan_skip {*sync_stage*}
set scan_hop_limit 5

# clock tree
# The slew aim at the slow corner, where the tree is built, keeps the typical corner under its
# 60 ps limit. Registers at the ports must lie within 30 ps of the mean arrival.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_slew_aim 50
set clock_skew_limit 40
set clock_ndr none
set clock_min_layer M3

# repair
# Flat timing across the levels reads hold inside a partition a few picoseconds worse than the
# partition alone, so hold is repaired with that much in hand. Setup keeps 10 ps in hand, since
# the timing view that the top reads is written from the flow's own extraction, which read the
# first routed bank 6 ps worse than the sign-off command did.
set setup_margin 10
set hold_margin 8

# routing
set routing_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ports
set port_buffer BUFx4_ASAP7_75t_R
set constant_inputs {scan_en}

# timing
set slvt_limit 0.28
set asynchronous_inputs {}
set setup_target -56

# placement
set placement_density 0.68

# A square core holds the grown cell area at the target utilization, counted over the core less
# the macros and their halos. Each macro sits in a corner, so its halo adds on two sides only.
proc floorplan_outline {} {
  global site_width row_height core_margin target_utilization placement_growth macro_halo
  set halo_area 0
  foreach inst [macro_instances $::macro_master] {
    set master [$inst getMaster]
    set halo_area [expr {$halo_area + ([microns [$master getWidth]] + $macro_halo) * ([microns [$master getHeight]] + $macro_halo)}]
  }
  set synthesized_area [cell_area]
  set side [expr {sqrt($synthesized_area * $placement_growth / $target_utilization + $halo_area)}]
  set width [expr {ceil($side / $site_width) * $site_width}]
  set height [expr {ceil($side / $row_height) * $row_height}]
  set side_limit [expr {sqrt($::outline_goal) - 2 * $core_margin}]
  if {$side > $side_limit} {
    set height [expr {floor($side_limit / $row_height) * $row_height - $row_height}]
    set die_width [expr {$::outline_goal / ($height + 2 * $core_margin)}]
    set width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
    puts [format "core side %.3f um held by the outline goal to %.3f x %.3f um" $side $width $height]
  }
  puts [format "cell area %.1f um2, macros with halos %.1f um2, core %.3f x %.3f um" $synthesized_area $halo_area $width $height]
  set right [expr {$core_margin + $width}]
  set top [expr {$core_margin + $height}]
  list [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] [list $core_margin $core_margin $right $top]
}

# macros flush with the core edges, in name order
proc place_macros {} {
  global macro_places site_width row_height
  set core [[ord::get_db_block] getCoreArea]
  set macros [macro_instances $::macro_master]
  if {[llength $macros] != [llength $macro_places]} {
    error "found [llength $macros] $::macro_master instances for [llength $macro_places] places"
  }
  foreach inst $macros place $macro_places {
    lassign $place across along orientation
    set master [$inst getMaster]
    set x [microns [$core xMin]]
    if {$across eq "east"} {
      set x [expr {$x + floor(([microns [$core dx]] - [microns [$master getWidth]]) / $site_width) * $site_width}]
    }
    set y [microns [$core yMin]]
    if {$along eq "north"} {
      set y [expr {$y + floor(([microns [$core dy]] - [microns [$master getHeight]]) / $row_height) * $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    align_to_tracks $inst
    $inst setPlacementStatus FIRM
  }
}

# rails on M1 and M2, straps on M5 and M6, and the macros' M4 supply pins joined from M5
proc define_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins $::supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  define_pdn_grid -name macros -macro -cells $::macro_master -halo $::macro_halo -voltage_domains CORE
  add_pdn_connect -grid macros -layers {M4 M5}
}

# link, clock and scan pins at the east end of the north edge
proc place_signal_pins {} {
  set die [[ord::get_db_block] getDieArea]
  set end [expr {[microns [$die xMax]] - $::pin_corner_gap}]
  set start [expr {$end - $::pin_span}]
  set_io_pin_constraint -pin_names [get_ports *] -region $::pin_edge:$start-$end
  place_pins -hor_layers M4 -ver_layers $::pin_layer
}
