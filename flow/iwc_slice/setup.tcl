proc routing_layers {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
}
set_wire_rc -clock -layer M5

set scan_chains {clk 4}
set scan_exclude {}
