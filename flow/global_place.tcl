source [file join [file dirname [info script]] common.tcl]

read_stage scan
read_constraints func
read_wire_values
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $placement_density

# buffers for slew and load
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns

write_stage global
