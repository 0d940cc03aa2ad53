source [file join [file dirname [info script]] common.tcl]

# One corner a run, since a view written with several corners loaded takes the slow corner's
# clock-to-output. The parent adds its own port drivers, so the view leaves out the driving
# cell, and scan shift is left free so that the view keeps the arcs of both modes.
set corner $::env(FLOW_VIEW_CORNER)
read_db $results/final.odb
foreach lib $::env(FLOW_VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints func {set_driving_cell set_case_analysis}
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -cell_name $top_module -library_name ${top_module}_[string tolower $corner] \
  $results/${top_module}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$top_module.lef
}
