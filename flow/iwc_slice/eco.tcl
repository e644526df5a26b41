source [file join [file dirname [info script]] .. common.tcl]

# PASSES
# The closing round runs ECO_PASSES times, each pass in a session of its own on the extraction
# of the one before; the last writes the eco stage. Extraction drops the router's patches from
# the session's database, so a pass never goes on after it. The slice runs two rounds, the
# second of which took its flow slack from -0.019 to -0.012 ns, and then the patch.
set ::eco_pass $::env(ECO_PASS)
set passes $::env(ECO_PASSES)
set previous [expr {$::eco_pass == 1 ? "final" : "eco[expr {$::eco_pass - 1}]"}]
flow::open iwc_slice [expr {$::eco_pass == $passes ? "eco" : "eco$::eco_pass"}] $previous
set ::eco_spef $flow::out/$previous.spef

# ROUND
# The round's script resizes, swaps, buffers or moves cells of the routed design; the nets
# whose pins it changed, or whose cells moved, lose their wires and are routed again.
# The last pass runs the patch of ECO_PATCH, where one is named, in place of the round.
set patch [expr {$::eco_pass == $passes && [flow::setting ECO_PATCH] ne ""}]
remove_fillers
set before [flow::net_snapshot $patch]
global_route -start_incremental
source [expr {$patch ? $::env(ECO_PATCH) : $::env(ECO_ROUND)}]
detailed_placement
set touched [flow::touched_nets $before $patch]
puts "ECO: [llength $touched] nets touched"
foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $flow::out/reports/$flow::stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

flow::fill
flow::save

flow::extract
flow::report
