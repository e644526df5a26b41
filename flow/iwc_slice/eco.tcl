source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc_slice eco final

# ROUND
# The round's script resizes, swaps, buffers or moves cells of the routed design and lists
# the nets whose pins it changed in eco_nets.
set eco_nets {}
remove_fillers
global_route -start_incremental
source $::env(ECO_ROUND)

# LEGALIZE AND ROUTE AGAIN
detailed_placement
foreach name $eco_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $flow::out/reports/eco.drc.rpt -bottom_routing_layer [lindex {M2 M6} 0] -top_routing_layer [lindex {M2 M6} 1]

flow::fill
flow::save

flow::extract
flow::report
