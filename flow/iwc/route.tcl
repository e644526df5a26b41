source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc route clock

set hold_margin 5
flow::free_delay_cells
flow::route M2-M7 $hold_margin

flow::report
flow::save
