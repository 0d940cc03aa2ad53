set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_PLATFORM)
source [file join [file dirname [info script]] $level.tcl]
file mkdir $results

proc read_kit {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_libraries
}

proc read_libraries {} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_stage {name {corners single}} {
  read_db $::results/$name.odb
  if {$corners eq "both"} {
    read_corners
  } else {
    read_libraries
  }
}

# setup at the slow corner, hold at the slow and the fast one
proc read_corners {} {
  define_corners SS FF
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner FF $lib
  }
}

# the stage's slack at every corner, for its log and the run table
proc report_stage {name} {
  set report [open $::results/$name.timing.rpt w]
  puts $report [format "setup: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $report [format "hold: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $report [format "cells: %d, area %.1f um2, utilization %.1f%%" [cell_count] [cell_area] [expr {100 * [cell_area] / [free_core_area]}]]
  puts $report "threshold mix: [threshold_mix]"
  close $report
  report_checks -path_delay max -group_path_count 5 -format end >> $::results/$name.timing.rpt
  report_checks -path_delay min -group_path_count 5 -format end >> $::results/$name.timing.rpt
  report_checks -path_delay max -fields {slew cap fanout} >> $::results/$name.timing.rpt
  report_checks -path_delay min -fields {slew cap fanout} >> $::results/$name.timing.rpt
  puts [exec head -4 $::results/$name.timing.rpt]
}

# the layout tool's own aims, where the tool layer gives them
proc layout_hook {name} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name
  }
}

# Hold is repaired against the clock uncertainty widened by the margin, with the repair's own
# margin at hold_repair_margin, so that ends which meet the widened check are left as they are.
set hold_uncertainty 8
set hold_repair_margin 0
proc repair_hold {} {
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::hold_margin}] [all_clocks]
  repair_timing -hold -hold_margin $::hold_repair_margin
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# The clock will be routed on a wide upper layer, with well under half the resistance per
# micron that the kit's estimate takes for clock wires.
proc read_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# The timer only warns where a pattern matches nothing. The queries are wrapped while the file
# is read, so that a constraint on a renamed or missing object stops the flow instead.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_libs}

proc read_constraints {mode {leave_out {}}} {
  set file constraints/$::level.$mode.sdc
  if {[llength $leave_out]} {
    set source [open $file]
    set lines [split [read $source] "\n"]
    close $source
    set file $::results/$::level.$mode.[join $leave_out _].sdc
    set copy [open $file w]
    foreach line $lines {
      if {![regexp {^\s*(\S+)} $line -> command] || $command ni $leave_out} {
        puts $copy $line
      }
    }
    close $copy
  }
  foreach query $::object_queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $::object_queries {
      rename ::$query {}
      rename ::unchecked_$query ::$query
    }
  }
}

# Asynchronous inputs have a set_max_delay in place of an input delay, so the timer's
# list of inputs without one may name them and nothing else.
proc check_constraints {} {
  set findings {}
  foreach check {-no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks} {
    with_output_to_variable text {
      check_setup -verbose $check
    }
    # A partition's scan enable is tied in functional use, as intended, and its view is
    # written with both modes' arcs, so the note on tied pins of a model is no finding.
    foreach line [split $text "\n"] {
      if {![string match {*STA-3793*} $line]} {
        append findings $line "\n"
      }
    }
  }
  with_output_to_variable text {
    check_setup -verbose -no_input_delay
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $::asynchronous_inputs} {
      append findings "input $port has no input delay\n"
    }
  }
  if {[string trim $findings] ne ""} {
    error "constraints leave paths open:\n$findings"
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# standard cells that carry logic, without taps and fill
proc logic_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_count {} {
  llength [logic_cells]
}

proc cell_area {} {
  set area 0
  foreach inst [logic_cells] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc threshold_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [logic_cells] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc threshold_mix {} {
  set counts [threshold_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  join [lmap {vt count} $counts {format "%s %.1f%%" $vt [expr {100.0 * $count / $total}]}] ", "
}

proc check_thresholds {} {
  set counts [threshold_counts]
  set share [expr {double([dict get $counts SL]) / [tcl::mathop::+ {*}[dict values $counts]]}]
  if {$share > $::slvt_limit} {
    error [format "SLVT cells are %.1f%% of all, above %.0f%%" [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
  }
}

proc count_registers {} {
  set count 0
  foreach inst [logic_cells] {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# every supply pin of every cell sits on its net, and each net reaches its pins
proc check_supply {args} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no supply net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::results/grid_$net.rpt {*}$args
  }
}

# inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the rows, which the floorplan cut around the macros and their halos
proc free_core_area {} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

# A macro's pins must sit on the routing tracks of their layer, or the router finds no way into
# them. The macro moves by less than a track pitch, inward from the core edge it is nearest.
proc align_to_tracks {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set shift {x {} y {}}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set axis y
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      set axis x
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [$grid getGridPatternX 0] origin count step
    }
    set off [expr {($centre - $origin) % $step}]
    set known [dict get $shift $axis]
    if {$known eq ""} {
      dict set shift $axis [list $off $step]
    } elseif {[lindex $known 0] != $off} {
      error "[$inst getName]: pins on [$layer getName] lie on no common track pitch"
    }
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  foreach axis {x y} {
    set known [dict get $shift $axis]
    if {$known eq "" || [lindex $known 0] == 0} continue
    lassign $known off step
    if {$axis eq "x"} {
      set low [expr {[$box xMin] - [$core xMin]}]
      set high [expr {[$core xMax] - [$box xMax]}]
    } else {
      set low [expr {[$box yMin] - [$core yMin]}]
      set high [expr {[$core yMax] - [$box yMax]}]
    }
    set move [expr {$low <= $high ? $step - $off : -$off}]
    set $axis [expr {[set $axis] + $move}]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Inputs that the functional constraints hold constant, scan enable among them, still switch in
# another mode, so their nets are repaired for slew and load with that hold lifted.
proc repair_design_all {} {
  foreach port $::constant_inputs {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $::constant_inputs {
    set_case_analysis 0 [get_ports $port]
  }
}

# the buffer on each port stays through every later repair
proc hold_port_buffers {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  puts "port buffers held: $held"
}
