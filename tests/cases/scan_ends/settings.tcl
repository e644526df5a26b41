set_routing_layers -signal M2-M7 -clock M4-M7
set scan_chains {clk 7 ring_clk 1}
