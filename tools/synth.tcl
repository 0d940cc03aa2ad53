lassign $argv top sdc out_dir
set rtl [lrange $argv 3 end]
set_thread_count $::env(FLOW_THREADS)
file mkdir $out_dir

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers stay as written, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design, with hardened levels as boxes
set boxes {}
foreach module $::env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
report_cell_usage -flat
