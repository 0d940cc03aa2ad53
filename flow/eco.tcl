source [file join [file dirname [info script]] common.tcl]

read_stage eco_shift both
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
layout_hook constraints_read

# the routed wires as extracted
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_start.spef
read_spef $results/eco_start.spef
report_stage eco_start

# The last misses are mended on the extracted wires. Only new and changed cells move, and only
# their nets are routed again. Setup repair keeps every buffer, since the shift-mode hold cells sit
# on paths that the functional constraints cannot see.
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_supply

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_stage eco
write_stage eco
