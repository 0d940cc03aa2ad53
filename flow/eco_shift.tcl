source [file join [file dirname [info script]] common.tcl]

# Routing moves the clock trees' latencies a little, so shift-mode hold is mended once more on the
# routed and extracted layout, before the last functional repair.
read_stage routed both
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
layout_hook constraints_read

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_shift.spef
read_spef $results/eco_shift.spef
report_stage eco_shift_before

global_route -start_incremental
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results/eco_shift_drc.rpt -droute_end_iter 64 -verbose 1
check_supply

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_shift.spef
read_spef $results/eco_shift.spef
report_stage eco_shift
write_stage eco_shift
