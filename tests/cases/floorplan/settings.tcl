set top_module mini
set site asap7sc7p5t

# a few flops beside one macro
set target_utilization 0.0042
set placement_growth 1.0
set utilization_tolerance 0.0005
set core_margin 1.08

set macro_master fakeram7_64x256
set macro_halo 2.16
set macro_places {{west south MY}}

set pin_edge top
set pin_span 24
set pin_corner_gap 2
set pin_layer M5

set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

set scan_chains 2
set scan_in scan_si
set scan_out scan_so
set scan_skip {*sync_stage*}
set scan_hop_limit 5
