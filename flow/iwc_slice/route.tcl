source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc_slice route clock

set hold_margin 5
flow::free_delay_cells
flow::route M2-M6 $hold_margin

flow::report
flow::save
