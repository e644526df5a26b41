set target_utilization 0.70
set macro_halo 2.0
set_routing_layers -signal M2-M7 -clock M4-M6
set scan_chains {clk 4}
