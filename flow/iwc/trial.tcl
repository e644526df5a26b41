source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow::dir outline.tcl]
flow::open iwc trial pdn

# TRIAL ROUTE
# The placement of the place stage and a global route of the top over the slice abstracts,
# to judge the tracks that the hub offers its buses.
place_cells
set congestion $flow::out/reports/trial.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $congestion

# OVERFLOW
# Overflow summed over the congested gcell edges of the report, by direction and by region.
set source [open $congestion]
set text [read $source]
close $source
set hub_bottom [expr {$port_strip + [lindex [flow::master_size iwc_slice] 1]}]
set totals [dict create]
foreach line [split $text \n] {
    regexp {violation type: (\w+) congestion} $line -> direction
    regexp {congestion:(\d+)} $line -> over
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} continue
    set region [expr {$y < $port_strip ? "strip" : ($y < $hub_bottom ? "south_row" : ($y < $hub_bottom + $hub_height ? "hub" : "north_row"))}]
    dict incr totals "$direction $region" $over
    dict incr totals "$direction all" $over
}
set handle [open $flow::out/reports/trial.overflow w]
dict for {key value} $totals {
    puts $handle "$key $value"
    puts "FLOW TRIAL: overflow $key $value"
}
close $handle

flow::report
flow::save
