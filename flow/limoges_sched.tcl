set top_module limoges_sched
set site asap7sc7p5t

# outline, from the size of a bank
set core_margin 1.08
set bank_master sched_bank
set bank_channel 12
set slot_width 56
set north_strip 16

# flow-state macros, two in the dequeue slot and two in the hub
set memory_master fakeram_256x128
set macro_halo 2.16

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, above the hub
set pin_edge top
set pin_layer M5

# routing and grid
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
set clock_wire_layer M5

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in scan_si
set scan_out scan_so
set scan_skip {*sync_stage*}

# timing
set slvt_limit 0.28
set asynchronous_inputs {rst_n apb_rst_n}
set setup_target -56

# placement
set placement_density 0.68

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# The top is an L. Banks 0 and 3 are stacked in the west, banks 1 and 2 stand in the south leg,
# and the north-east quarter is left to the traffic manager's memory.
proc floorplan_outline {} {
  global site_width row_height core_margin bank_channel slot_width north_strip
  set bank [[ord::get_db] findMaster $::bank_master]
  set bank_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]
  set width [snap [expr {3 * $bank_width + $bank_channel + $slot_width + 2 * $core_margin}] $site_width]
  set height [snap [expr {2 * $bank_height + $bank_channel + $north_strip + 2 * $core_margin}] $row_height]
  set middle_x [snap [expr {$width / 2}] $site_width]
  set middle_y [snap [expr {$height / 2}] $row_height]
  puts [format "bank %.3f x %.3f um, die %.3f x %.3f um" $bank_width $bank_height $width $height]
  set margin $core_margin
  set die [list 0 0 $width 0 $width $middle_y $middle_x $middle_y $middle_x $height 0 $height]
  set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$middle_y - $margin}] \
    [expr {$middle_x - $margin}] [expr {$middle_y - $margin}] [expr {$middle_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
  list $die $core
}

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list [snap_down $x $::site_width] [snap_down $y $::row_height]] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc place_macros {} {
  global core_margin bank_channel slot_width macro_halo
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bank [[ord::get_db] findMaster $::bank_master]
  set bank_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]
  set margin $core_margin
  set slot_start [expr {$margin + $bank_width}]
  set slot_end [expr {$slot_start + $slot_width}]
  place_at u_bank0 $margin $margin R0
  place_at u_bank3 $margin [expr {$margin + $bank_height + $bank_channel}] MX
  place_at u_bank1 $slot_end $margin MY
  place_at u_bank2 [expr {$slot_end + $bank_width + $bank_channel}] $margin MY

  # memories face each other across the slot and across the hub
  set memories [macro_instances $::memory_master]
  set memory [[lindex $memories 0] getMaster]
  set memory_width [microns [$memory getWidth]]
  set memory_height [microns [$memory getHeight]]
  set hub_end [expr {[microns [$die xMax]] / 2 - $margin}]
  set hub_top [expr {[microns [$die yMax]] - $margin - $memory_height}]
  foreach inst $memories x [list [expr {$slot_start + $macro_halo}] [expr {$slot_end - $macro_halo - $memory_width}] \
      [expr {$slot_start + $macro_halo}] [expr {$hub_end - $memory_width}]] \
      y [list $margin $margin $hub_top $hub_top] orientation {MY R0 MY R0} {
    place_at [$inst getName] $x $y $orientation
  }
}

# rails and straps as in a bank up to M6, then M7 to M9 over everything, with the pins on M9
proc define_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins $::supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # the default cut arrays between M6 and M7, and between M8 and M9, stand closer than the rules allow
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  define_pdn_grid -name banks -macro -cells $::bank_master -halo $::macro_halo -voltage_domains CORE
  add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name memories -macro -cells $::memory_master -halo $::macro_halo -voltage_domains CORE
  add_pdn_connect -grid memories -layers {M4 M5}
}

proc place_signal_pins {} {
  set bank [[ord::get_db] findMaster $::bank_master]
  set die [[ord::get_db_block] getDieArea]
  set start [expr {$::core_margin + [microns [$bank getWidth]] + 2}]
  set end [expr {[microns [$die xMax]] / 2 - 2}]
  set_io_pin_constraint -pin_names [get_ports *] -region $::pin_edge:$start-$end
  place_pins -hor_layers M4 -ver_layers $::pin_layer
}
