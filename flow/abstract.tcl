source [file join [file dirname [info script]] common.tcl]

# The parent adds its own driver's delay, so the view leaves out the port driver of the
# constraints, which would otherwise be counted into every arc.
read_stage placed
read_constraints func set_driving_cell
read_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

write_timing_model -cell_name $top_module -library_name ${top_module}_ss $results/$top_module.lib
write_abstract_lef -bloat_occupied_layers $results/$top_module.lef
