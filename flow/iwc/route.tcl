source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc route clock

# The top is routed as the clock stage left it. Repair on its global routes added some 4,000
# hold buffers to the hub, and the incremental route after it did not converge; the closing
# round repairs on extracted wires instead.
global_route -guide_file $flow::out/route.guide -congestion_report_file $flow::out/reports/route.congestion.rpt

# The router clears its last markers once its iterations end. Left to run on, it held 516
# shorts on M7 for 22 iterations and 75 minutes; ended after three, it left 4, and after ten
# it left more markers than after three (608 against 391).
set report $flow::out/reports/route.drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 3

# MARKERS
# The few markers left sit apart, each between two signal nets. Those nets lose their wires
# and are routed again, which cleared all 14 of run 6 in one round.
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

for {set round 1} {$round <= 3} {incr round} {
    set nets [marker_nets $report]
    if {![llength $nets]} break
    puts "ROUTE: round $round routes [llength $nets] nets again"
    global_route -start_incremental
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 3
}

# The stage's figures come from the global routes, as the routed wires are extracted only in
# the final stage.
estimate_parasitics -global_routing
flow::report
flow::save
