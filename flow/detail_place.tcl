source [file join [file dirname [info script]] common.tcl]

read_stage stitched
read_constraints func
read_wire_values
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A buffer at every port that switches. Inputs that the functional constraints hold constant are
# left out by buffer_ports, so they get theirs by hand. This comes after the chains are stitched,
# so that the scan ports are buffered too.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $constant_inputs {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
# timing repair would otherwise take a port buffer out of a late path
hold_port_buffers

# repair with the chains in place
estimate_parasitics -placement
repair_design_all
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply

write_stage placed
