source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc eco final

# ROUND
# The round's script resizes, swaps, buffers or moves cells of the routed design; the nets
# whose pins it changed, or whose cells moved, lose their wires and are routed again.
remove_fillers
set before [flow::net_snapshot]
global_route -start_incremental
source $::env(ECO_ROUND)
detailed_placement
set touched [flow::touched_nets $before]
puts "ECO: [llength $touched] nets touched"
foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $flow::out/reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

flow::fill
flow::save

flow::extract
flow::report
