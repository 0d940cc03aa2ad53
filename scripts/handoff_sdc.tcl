set level $::env(HANDOFF_LEVEL)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# The constraints give port delays from the mean clock arrival at the registers, and the
# helper that finds it measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# written values, with the units they are in
set written $::env(HANDOFF_OUT).part
write_sdc -no_timestamp -digits 4 $written
set source [open $written]
set text [read $source]
close $source
set target [open $::env(HANDOFF_OUT) w]
puts $target "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
puts -nonewline $target $text
close $target
file delete $written
puts "wrote $::env(HANDOFF_OUT)"
