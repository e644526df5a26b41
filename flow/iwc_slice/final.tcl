source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc_slice final route

flow::fill
flow::save

flow::extract
flow::report
