source [file join [file dirname [info script]] .. common.tcl]

# PASSES
# The closing round runs ECO_PASSES times, each pass in a session of its own on the extraction
# of the one before; the last writes the eco stage. Extraction drops the router's patches from
# the session's database, so a pass never goes on after it. The top runs one round and then
# two patches: a second round on its first touched 11,640 to 13,287 nets, and neither a fresh
# route of the top nor a route in place converged on them (runs, Top routing, run 12 trials).
set ::eco_pass $::env(ECO_PASS)
set passes $::env(ECO_PASSES)
set previous [expr {$::eco_pass == 1 ? "final" : "eco[expr {$::eco_pass - 1}]"}]
flow::open iwc [expr {$::eco_pass == $passes ? "eco" : "eco$::eco_pass"}] $previous
set ::eco_spef $flow::out/$previous.spef

# ROUND
# The round's script resizes, swaps, buffers or moves cells of the routed design; the nets
# whose pins it changed, or whose cells moved, lose their wires and are routed again.
# Every pass after the first runs the patch of ECO_PATCH, where one is named, in place of the
# round.
set patch [expr {$::eco_pass > 1 && [flow::setting ECO_PATCH] ne ""}]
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

# A round that touches a tenth of the nets or more is routed afresh from new global routes:
# the top's first round touched 57,663 nets, and routed in place it still held 6,759 markers
# after two rounds on them, where a fresh route of the whole top had ended with none. A round
# of 13,024 touched nets (13%), routed in place, still held 1,381 markers after three rounds on
# them (runs, Top routing, run 12 trials).
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} { incr signal_nets }
}

# The clock nets that the round left alone keep their wires. Routed afresh with the rest, they
# changed the tree's skew after the round had repaired hold on it: run 15's round then left
# 1,420 endpoints short of hold at the fast corner (-0.044 ns) and setup at -0.203 ns. With
# their wires kept, the same round ended with hold met and setup at -0.150 ns.
set sorted_touched [lsort $touched]
if {[llength $touched] >= $signal_nets / 10} {
    puts "ECO: $signal_nets nets routed afresh"
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && [lsearch -exact -sorted $sorted_touched [$net getName]] < 0} {
            incr kept
            continue
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: $kept clock nets keep their wires"
    global_route -guide_file $flow::out/$flow::stage.guide -congestion_report_file $flow::out/reports/$flow::stage.congestion.rpt
}

# The router runs up to ten iterations, and the nets at its last markers are routed again.
# Ended after three, as the route stage is, the round's fresh routes of run 12 kept 330 to 1,600
# markers, and rounds on the marker nets made more; with ten the same round routed clean after
# eight. (Run 6, on an older floorplan, still held 3,835 markers after 14 iterations.)
set report $flow::out/reports/$flow::stage.drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 10

proc marker_nets {report} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { lappend nets $name }
        }
    }
    close $handle
    lsort -unique $nets
}

proc marker_count {report} {
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

# Markers left after ten iterations are worked on by further calls that go on from the wires
# as they stand, while the count falls. In run 14 the fresh route stalled at 130 to 180 markers
# from the sixth iteration on and ended with 338; routing the marker nets again from new global
# routes then made 802, 2,293 and 4,343 markers in three rounds, nearly all in the register bands at
# the hub's foot over slice 6 (x 375 to 450 um).
set markers [marker_count $report]
for {set call 1} {$call <= 3 && $markers > 0} {incr call} {
    puts "ECO: $markers markers; the route goes on ($call)"
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 10
    set left [marker_count $report]
    if {$left >= $markers} { set markers $left; break }
    set markers $left
}

# A few markers left are cleared by routing their nets again (run 6: 14 markers, one round).
for {set round 1} {$round <= 3 && $markers > 0 && $markers <= 50} {incr round} {
    set nets [marker_nets $report]
    puts "ECO: round $round routes [llength $nets] nets again"
    global_route -start_incremental
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 3
    set markers [marker_count $report]
}
puts "ECO: $markers markers left"

flow::fill
flow::save

flow::extract
flow::report
