set level $::env(HANDOFF_LEVEL)

# kit, macros and the blocks below, then the level's own model
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set known [lmap lib [get_libs *] {get_name $lib}]
read_liberty $::env(HANDOFF_MODEL)
set model [lmap lib [get_libs *] {
  if {[get_name $lib] in $known} continue
  get_name $lib
}]
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}
if {$::env(HANDOFF_SDC) ne ""} {
  read_sdc $::env(HANDOFF_SDC)
}

# the model's pins against the netlist's ports, buses given both whole and by bit
puts "netlist ports: [lsort [lmap port [get_ports *] {get_full_name $port}]]"
puts "model pins: [lsort [lmap pin [get_lib_pins -quiet $model/$level/*] {get_name $pin}]]"
puts "instances: [llength [get_cells -hierarchical *]]"

# A driver without parasitics is a fault only where its net reaches a load. Spare outputs of
# adders and open pins have no wire to extract.
proc loads {name} {
  set port [get_ports -quiet $name]
  set object [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

if {$::env(HANDOFF_SPEF) ne ""} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set loaded {}
  set open 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    if {[loads $driver]} {
      lappend loaded $driver
    } else {
      incr open
    }
  }
  puts "unannotated drivers with loads: [llength $loaded] [lrange $loaded 0 4]"
  puts "unannotated drivers without loads: $open"
}

# budgets are checked for cover, full constraints for timing
if {$::env(HANDOFF_COVERAGE) ne ""} {
  check_setup -verbose -no_input_delay -no_output_delay
} elseif {$::env(HANDOFF_SDC) ne ""} {
  report_checks -path_delay min_max
  report_worst_slack -max
  report_worst_slack -min
}
puts "read back"
