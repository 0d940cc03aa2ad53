source [file join [file dirname [info script]] common.tcl]

read_stage placed

# Taps have no timing view, so the netlist leaves them out and keeps only cells with a function.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "left out: [join $physical {, }]"

write_verilog -remove_cells $physical $results/placed.v
