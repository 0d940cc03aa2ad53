source [file join [file dirname [info script]] common.tcl]

# In shift mode the scan clock reaches every register through the trees of the functional clocks,
# whose latencies differ, so a chain that passes from one tree to another can miss hold there.
# The functional repair cannot see those paths, so hold is repaired once more with the shift
# constraints.
read_stage clock_tree both
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
read_wire_values
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
layout_hook constraints_read
estimate_parasitics -placement

repair_hold
detailed_placement
check_placement -verbose
check_supply

estimate_parasitics -placement
report_stage shift_hold
write_stage shift_hold
