source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc route clock

# Hold is not repaired on the global routes: that added some 4,000 hold buffers to the hub, and
# the incremental route after it did not converge; the closing round repairs hold on extracted
# wires instead.
global_route -guide_file $flow::out/route.guide -congestion_report_file $flow::out/reports/route.congestion.rpt

# SETUP ON GLOBAL ROUTES
# The clock stage meets setup on placement estimates, and its repair sizes the hub's long
# crossings (capture to write-update, FIFO head to write data, 270 to 520 um) down to just
# that. On their global routes the same paths lost some 0.2 ns: run 24's route stage read
# -0.223 ns (TNS -126 ns), with 300 to 580 ps in the small repeaters of those paths against
# some 160 ps on the best wires (report of failing paths), and no closing round on extracted
# wires got them back (-0.197 ns after run 24's round; the router's own routed repair held
# -0.193 ns over ten rounds, each crowded into a few cells). Setup repaired on the global
# routes, with 20 ps in hand, took run 24's clock stage to -0.051 ns (TNS -0.37 ns) by global
# routes, with 5,600 more cells and no gcell edge short of tracks (runs, Top routing, run 25).
#
# Hold is taken out of the repair's view while it runs. The repair keeps nothing that costs
# hold slack, and on run 27's tree it tried to buy back the hold of its upsized paths with
# 3,300 hold buffers, reached -0.62 ns and was taken back whole (-0.200 ns by global routes
# both before and after). Hold is repaired on the extracted wires by the closing round.
estimate_parasitics -global_routing
global_route -start_incremental
set_false_path -hold -from [all_clocks] -to [all_clocks]
repair_timing -setup -setup_margin 20
unset_path_exceptions -hold -from [all_clocks] -to [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental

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
