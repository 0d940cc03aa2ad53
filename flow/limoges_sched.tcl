set top_module limoges_sched
set site asap7sc7p5t

# outline, from the size of a bank
# The height follows from two banks, the channel and the strip under the notch, and the width is
# 1.6 times that. Whatever the three south-leg banks and the channel leave of the width goes to
# the dequeue slot.
set core_margin 1.08
set bank_master sched_bank
set bank_channel 12
set north_strip 16
set outline_ratio 1.6

# flow-state macros, two in the dequeue slot and two in the hub
set memory_master fakeram_256x128
set macro_halo 2.16

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, on M4 along vertical edges and on M5 along horizontal ones
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_corner_gap 2
set slot_pins {deq_valid deq_ready deq_flow* clk rst_n scan_clk test_mode scan_en scan_si* scan_so*}
set apb_pins {apb_*}

# The traffic manager's order, from the north end of the notch's west edge down to its inner
# corner and then east along its south edge. The first enqueue_west_count pins take the west edge.
set enqueue_order {
  enq_valid
  enq_flow[10] enq_flow[9] enq_flow[8] enq_flow[7] enq_flow[6] enq_flow[5]
  enq_flow[4] enq_flow[3] enq_flow[2] enq_flow[1] enq_flow[0]
  enq_length[13] enq_length[12] enq_length[11] enq_length[10] enq_length[9] enq_length[8] enq_length[7]
  enq_length[6] enq_length[5] enq_length[4] enq_length[3] enq_length[2] enq_length[1] enq_length[0]
  enq_ready
}
set enqueue_west_count 12
set enqueue_pitch 0.288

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

# ports
set port_buffer BUFx4_ASAP7_75t_R
set constant_inputs {test_mode scan_en scan_clk}

# clock tree
# Each bank's view gives its own tree's delay, which the tree builder balances the banks' clock
# pins against, so the banks' registers and the top's meet at about the same time.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_slew_aim 50
set clock_skew_limit 40
set clock_ndr none
set clock_min_layer M3

# repair
set setup_margin 10
set hold_margin 8

# routing
set routing_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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
  global site_width row_height core_margin bank_channel north_strip outline_ratio
  set bank [[ord::get_db] findMaster $::bank_master]
  set bank_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]

  # even site and row counts put the notch corner exactly at the middle of each side
  set height [expr {ceil((2 * $bank_height + $bank_channel + $north_strip + 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
  set width [snap [expr {$outline_ratio * $height}] [expr {2 * $site_width}]]
  set slot_width [expr {$width - 3 * $bank_width - $bank_channel - 2 * $core_margin}]
  lassign [notch_corner $width $height] middle_x middle_y
  puts [format "bank %.3f x %.3f um, die %.3f x %.3f um (%.4f:1), dequeue slot %.3f um" \
    $bank_width $bank_height $width $height [expr {$width / $height}] $slot_width]

  set margin $core_margin
  set die [list 0 0 $width 0 $width $middle_y $middle_x $middle_y $middle_x $height 0 $height]
  set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$middle_y - $margin}] \
    [expr {$middle_x - $margin}] [expr {$middle_y - $margin}] [expr {$middle_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
  list $die $core
}

# dequeue slot, for a die that already stands
proc die_slot_width {} {
  set die [[ord::get_db_block] getDieArea]
  set bank [[ord::get_db] findMaster $::bank_master]
  expr {[microns [$die xMax]] - 3 * [microns [$bank getWidth]] - $::bank_channel - 2 * $::core_margin}
}

# inner corner of the notch, for a die of the given size
proc notch_corner {width height} {
  list [snap [expr {$width / 2}] $::site_width] [snap [expr {$height / 2}] $::row_height]
}

proc die_notch_corner {} {
  set die [[ord::get_db_block] getDieArea]
  notch_corner [microns [$die xMax]] [microns [$die yMax]]
}

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list [snap_down $x $::site_width] [snap_down $y $::row_height]] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  align_to_tracks $inst
  $inst setPlacementStatus FIRM
}

proc place_macros {} {
  global core_margin bank_channel macro_halo
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bank [[ord::get_db] findMaster $::bank_master]
  set bank_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]
  set margin $core_margin
  set slot_start [expr {$margin + $bank_width}]
  set slot_end [expr {$slot_start + [die_slot_width]}]
  place_at u_bank0 $margin $margin R0
  place_at u_bank3 $margin [expr {$margin + $bank_height + $bank_channel}] MX
  place_at u_bank1 $slot_end $margin MY

  # bank 2 counts its channel from where bank 1 landed on the site grid
  set bank1_end [expr {[microns [[[$block findInst u_bank1] getBBox] xMax]]}]
  place_at u_bank2 [expr {$bank1_end + $bank_channel}] $margin MY

  # memories face each other across the slot and across the hub
  set memories [macro_instances $::memory_master]
  set memory [[lindex $memories 0] getMaster]
  set memory_width [microns [$memory getWidth]]
  set memory_height [microns [$memory getHeight]]
  set hub_end [expr {[lindex [die_notch_corner] 0] - $margin}]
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

# nearest track of a layer to a coordinate, along the given axis
proc on_track {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  set index [expr {max(0, min($count - 1, round(([dbu $value] - $origin) / double($step))))}]
  microns [expr {$origin + $index * $step}]
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# The pin placer leaves the notch edges out, so these pins are fixed one by one on tracks a pitch
# apart, each with its outer end on the notch edge.
proc place_enqueue_pins {} {
  global enqueue_order enqueue_west_count enqueue_pitch pin_corner_gap horizontal_pin_layer vertical_pin_layer
  lassign [die_notch_corner] corner_x corner_y
  set length 0.084
  set width 0.024
  set west [lrange $enqueue_order 0 [expr {$enqueue_west_count - 1}]]
  set south [lrange $enqueue_order $enqueue_west_count end]

  set y [expr {$corner_y + $pin_corner_gap + ([llength $west] - 1) * $enqueue_pitch}]
  foreach name $west {
    place_pin -pin_name [get_full_name [get_ports $name]] -layer $horizontal_pin_layer -pin_size [list $length $width] \
      -location [list [expr {$corner_x - $length / 2}] [on_track $horizontal_pin_layer y $y]]
    set y [expr {$y - $enqueue_pitch}]
  }

  set x [expr {$corner_x + $pin_corner_gap}]
  foreach name $south {
    place_pin -pin_name [get_full_name [get_ports $name]] -layer $vertical_pin_layer -pin_size [list $width $length] \
      -location [list [on_track $vertical_pin_layer x $x] [expr {$corner_y - $length / 2}]]
    set x [expr {$x + $enqueue_pitch}]
  }
}

# enqueue pins at the notch, dequeue, clock and scan pins between the slot's memories, APB pins above bank 3
proc place_signal_pins {} {
  global slot_pins apb_pins enqueue_order macro_halo pin_corner_gap
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # every port in one group
  set groups [concat [port_names $slot_pins] [port_names $apb_pins] [port_names $enqueue_order]]
  if {[llength $groups] != [llength [lsort -unique $groups]]} {
    error "a port is in more than one pin group"
  }
  set loose {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $groups} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "ports in no pin group: $loose"
  }

  place_enqueue_pins

  set memories [macro_instances $::memory_master]
  set start [expr {[microns [[[lindex $memories 0] getBBox] xMax]] + $macro_halo}]
  set end [expr {[microns [[[lindex $memories 1] getBBox] xMin]] - $macro_halo}]
  set_io_pin_constraint -pin_names [get_ports $slot_pins] -region bottom:$start-$end

  set start [expr {[microns [[[$block findInst u_bank3] getBBox] yMax]] + $macro_halo}]
  set end [expr {[microns [$die yMax]] - $pin_corner_gap}]
  set_io_pin_constraint -pin_names [get_ports $apb_pins] -region left:$start-$end

  place_pins -hor_layers $::horizontal_pin_layer -ver_layers $::vertical_pin_layer
}
