# The top keeps a tenth of each layer's tracks in reserve, not a quarter: with a quarter the
# first global route found every crowded gcell edge with free tracks, and the incremental route
# after repair did not converge.
proc routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.10
}
set_wire_rc -clock -layer M5

# The last scan port pair carries the ring chain, as the constraints expect.
set scan_chains {clk 7 ring_clk 1}
set scan_exclude {*_sync.*}

# The top's cells fill about a tenth of the hub and the strip. Held at a low density, they
# spread over the hub's height, and so do the bus wires between them (trial route).
proc place_cells {} {
    global_placement -timing_driven -routability_driven -density 0.30
}
