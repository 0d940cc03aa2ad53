source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_constraints func
check_constraints

# synthesized cells, before scan and repair
set counts [open $results/synth_cells.txt w]
puts $counts [format "cells %d, registers %d, area %.1f um2" [cell_count] [count_registers] [cell_area]]
puts $counts "threshold mix: [threshold_mix]"
close $counts
check_thresholds

# die and core
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
lassign [floorplan_outline] die core
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# macros
place_macros
check_macros

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_grid
pdngen
check_supply -floorplanning

place_signal_pins

write_stage floorplan
