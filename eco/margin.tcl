source [file join [file dirname [info script]] common.tcl]

set level $::env(ECO_LEVEL)
set report_file $::env(MARGIN_REPORT)
flow::open $level rev120_margin eco
foreach corner {slow fast} { read_spef -corner $corner $flow::out/eco.spef }

proc ns {value} { format %.4f [expr {$value / 1000.0}] }

# SLACK AT THE REVISION'S PERIOD
set lines [list "level $level" "database $flow::out/eco.odb" "period_ns [ns [get_property [get_clocks clk] period]]"]
foreach {check side} {setup max hold min} {
    lappend lines "${check}_worst_slack_ns [ns [worst_slack -$side]]"
    lappend lines "${check}_tns_ns [ns [total_negative_slack -$side]]"
    lappend lines "${check}_failing_endpoints [sta::endpoint_violation_count $side]"
}

# CELLS ON FAILING PATHS
# The worst path of each failing endpoint, from its launch register or port to the endpoint.
set on_paths [dict create]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach end $failing {
    foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set on_paths [get_full_name $cell] 1 }
    }
}
lappend lines "failing_paths [llength $failing]"
lappend lines "cells_on_failing_paths [dict size $on_paths]"

# DRY FIRST ROUND
# The level's first round is run as make would run it, up to legalization, and never saved.
rev120::hold_clock_tree
set before [rev120::cell_state]
set seconds [clock seconds]
remove_fillers
global_route -start_incremental
source eco/${level}_round1.tcl
rev120::legalize $before
set touched [rev120::touched_cells $before [rev120::cell_state]]
lappend lines "standard_cells [dict size $before]"
lappend lines "budget_cells [expr {int([dict size $before] * $::env(ECO_BUDGET_PCT) / 100.0)}]"
lappend lines "dry_round_touched [llength $touched]"
lappend lines "dry_round_setup_worst_slack_ns [ns [worst_slack -max]]"
lappend lines "dry_round_failing_endpoints [sta::endpoint_violation_count max]"
lappend lines "dry_round_seconds [expr {[clock seconds] - $seconds}]"

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts "MARGIN: [join $lines "\nMARGIN: "]"
