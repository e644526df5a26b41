source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc route clock

set hold_margin 5
flow::free_delay_cells
# The top is routed as the clock stage left it. Repair on its global routes added some 4,000
# hold buffers to the hub, and the incremental route after it did not converge (an overflow
# of 176,307 still being rerouted after 20 minutes); the closing round repairs it instead.
set repair_on_global_routes 0
flow::route M2-M7 $hold_margin $repair_on_global_routes

flow::report
flow::save
