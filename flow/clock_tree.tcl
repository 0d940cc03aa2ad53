source [file join [file dirname [info script]] common.tcl]

read_stage placed both
read_constraints func
read_wire_values
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
layout_hook constraints_read

# tree
# The slew aim sits below the clock slew limit at the typical corner, so that the slow corner,
# where the tree is built, also holds it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_slew_aim -max_skew $clock_skew_limit -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Port budgets count from the mean clock arrival, which the tree has now set, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design_all
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply

estimate_parasitics -placement
report_stage clock_tree
write_stage clock_tree
