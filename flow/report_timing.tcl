source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
read_stage placed
read_constraints $mode
read_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
check_constraints

set worst [sta::worst_slack -max]
set report [open $results/timing_$mode.rpt w]
puts $report [format "setup: worst slack %.1f ps, total negative slack %.1f ps" $worst [sta::total_negative_slack -max]]
puts $report [format "hold: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $report [format "cells: %d, area %.1f um2, utilization %.1f%%" [cell_count] [cell_area] [expr {100 * [cell_area] / [free_core_area]}]]
puts $report "threshold mix: [threshold_mix]"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $results/timing_$mode.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $results/timing_$mode.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $results/timing_$mode.rpt

# a missed target keeps its report under another name, so that make runs the step again
set missed {}
if {$mode eq "func" && $worst < $setup_target} {
  lappend missed [format "setup slack %.1f ps misses the target of %s ps" $worst $setup_target]
}
if {[catch check_thresholds message]} {
  lappend missed $message
}
# FLOW_TIMING_GATE=0 keeps the miss in the report and goes on, for runs that judge only the constraints
if {[llength $missed]} {
  puts "missed: [join $missed {; }]"
  if {![info exists ::env(FLOW_TIMING_GATE)] || $::env(FLOW_TIMING_GATE) ne "0"} {
    file rename -force $results/timing_$mode.rpt $results/timing_$mode.missed.rpt
    error [join $missed "\n"]
  }
  set report [open $results/timing_$mode.rpt a]
  puts $report "missed: [join $missed {; }]"
  close $report
}
