source [file join [file dirname [info script]] common.tcl]

read_stage stitched
read_constraints func
read_wire_values
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# repair with the chains in place
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply

write_stage placed
