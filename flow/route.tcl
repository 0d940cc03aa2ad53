source [file join [file dirname [info script]] common.tcl]

read_stage shift_hold both
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_wire_values
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
layout_hook constraints_read

# global route, with the lower layers held back for pin access
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes
repair_design_all
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired
write_db $results/global_route.odb

# detailed route
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64 -verbose 1
check_supply
write_stage routed
