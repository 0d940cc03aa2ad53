# times in ps, loads in fF
set main_period 1111
set bus_period 10000

# clocks
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name apb_clk -period $bus_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the flow-state macros have a typical view only, so they get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# in functional use the clock muxes pass clk and apb_clk, and the reset synchronizers act
set_case_analysis 0 [get_ports test_mode]
# scan shift is held off in functional use
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only the clock muxes, which test_mode turns away from it
set_case_analysis 0 [get_ports scan_clk]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ports against the mean register clock of their domain
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]
set main_inputs [get_ports -filter "direction == input" {enq_* deq_* scan_si*}]
set main_outputs [get_ports -filter "direction == output" {enq_* deq_* scan_so*}]
set bus_inputs [get_ports -filter "direction == input" apb_p*]
set bus_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$main -max 500 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 555 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs
set_input_delay {*}$bus -max 5000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 5000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# resets
set resets [get_ports {rst_n apb_rst_n}]
# Both resets assert without a clock. Each is bounded to one main period at every register that
# it reaches, so that an assertion is seen by the next edge of either clock.
set_max_delay -ignore_clock_latency $main_period -from $resets -to [all_registers]
# a reset edge has no phase relation to either clock, so a hold check on it means nothing
set_false_path -hold -from $resets

# APB handshake
# The request level passes through a bit_sync pair into the main domain, and the address and
# write data beside it are held until the acknowledge returns. One main period settles every
# held bit before the synchronized request that qualifies it can be seen.
set_max_delay -ignore_clock_latency $main_period -from [get_clocks apb_clk] -to [get_clocks clk]
# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge level and the read data go back the same way, and one APB period settles the
# held read data before the synchronized acknowledge can be seen.
set_max_delay -ignore_clock_latency $bus_period -from [get_clocks clk] -to [get_clocks apb_clk]
# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
