# times in ps, loads in fF
set period 10000

# both clock muxes pass scan_clk in test mode
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the flow-state macros have a typical view only, so they get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# in test mode the clock muxes pass scan_clk, which also clocks the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that shift and capture are both timed on scan_clk. Held at 1, it stops
# the timer's clock at every clock gate and leaves the gated registers untimed.
# clk and apb_clk reach only the clock muxes, which test_mode turns away from them
set_case_analysis 0 [get_ports {clk apb_clk}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# The tester drives and strobes every port on scan_clk, the resets too, and gives each port
# the budget of the scan ports.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
