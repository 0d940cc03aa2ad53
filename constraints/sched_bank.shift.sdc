# times in ps, loads in fF
set period 10000
set link_budget [expr {round(0.65 * $period)}]

# the top's clock mux puts scan_clk on the bank's clock port
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the sublist macros have a typical view only, so they get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# scan_en stays free, so that shift and capture are both timed on scan_clk. Held at 1, it stops
# the timer's clock at every clock gate and leaves the gated registers untimed.

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Shift keeps the functional split of 35% inside and 65% outside, 3.5 ns and 6.5 ns. A chain
# that leaves one bank for the next then has 3 ns of top wiring between them, and one fed from
# a top scan port, which has 4 ns outside the chip, keeps 2.5 ns inside the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $link_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $link_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
