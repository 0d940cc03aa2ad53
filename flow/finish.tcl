source [file join [file dirname [info script]] common.tcl]

read_stage eco both
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill, then the database and the DEF before extraction
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply
write_stage final

# Taps and fill have no timing view, so the netlist keeps only cells with a function.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $results/final.v

# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
