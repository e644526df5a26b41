set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_DIR)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set name flat_${mode}_${corner}
file mkdir $out
set summary [open $out/$name.summary w]
set failed {}

proc record {key value} {
    global summary name
    puts $summary "${name}_$key $value"
    flush $summary
}

proc verdict {item passed text} {
    global failed
    if {!$passed} { lappend failed $item }
    puts "[expr {$passed ? "PASS" : "FAIL"}]  $item: $text"
}

proc ns {value} { format %.4f [expr {$value / 1000.0}] }

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# LIBRARIES AND NETLISTS
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIBS)] { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design iwc

# Cells that no Liberty file holds are linked as empty boxes. Only fillers, decaps and taps may be.
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    if {[get_property $cell liberty_cell] ni {"" NULL}} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} { dict incr boxes $master }
}
verdict cells [expr {![dict size $boxes]}] \
    [expr {[dict size $boxes] ? "no timing view for [dict keys $boxes]" : "every logic cell has a timing view"}]

set slices [get_cells -filter "ref_name == iwc_slice" *]
record slices [llength $slices]

# PARASITICS
# They are read ahead of the constraints, so that the port budgets count from the clock
# arrival on extracted wires, as at sign-off.
set spef_files 0
if {[file exists $::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
    incr spef_files
    set top_text "top from $::env(TOP_SPEF)"
} elseif {$trial} {
    set top_text "trial without the top's parasitics"
} else {
    set top_text "no top SPEF $::env(TOP_SPEF)"
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    incr spef_files
}
record spef_files $spef_files
verdict spef [expr {[llength $slices] && ($trial || [file exists $::env(TOP_SPEF)])}] \
    "$top_text, [llength $slices] slices from $::env(SLICE_SPEF)"

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, as after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
record clk_period_ns [ns $period]

# A revision is timed at its own mesh period, which must reach the constraints.
if {$mode eq "func" && [info exists ::env(MESH_PERIOD_PS)]} {
    verdict period [expr {abs($period - $::env(MESH_PERIOD_PS)) < 0.05}] \
        "clk at [ns $period] ns, [ns $::env(MESH_PERIOD_PS)] ns asked"
}

# ANNOTATION
# Drivers of nets without loads (unused adder and SRAM outputs) have no wires to extract and are
# left out. A trial without the top's parasitics checks only the nets that lie wholly in a slice.
report_parasitic_annotation -report_unannotated > $out/$name.annotation.txt
set section ""
set missing {}
set unloaded 0
set unchecked 0
foreach line [split [read_text $out/$name.annotation.txt] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        continue
    }
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {$trial && ($section eq "partial" || ![string match u_slice* $pin])} {
        incr unchecked
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
        incr unloaded
        continue
    }
    with_output_to_variable text [list report_net [get_full_name $net]]
    if {[regexp {Number of loads: 0\M} $text]} {
        incr unloaded
    } else {
        lappend missing $pin
    }
}
record unannotated_drivers [llength $missing]
record unloaded_drivers $unloaded
if {$trial} { record trial_unchecked_drivers $unchecked }
verdict annotation [expr {![llength $missing]}] \
    "[llength $missing] loaded drivers without parasitics, $unloaded without loads left out"
foreach pin [lrange $missing 0 19] { puts "      no parasitics at $pin" }

# SLACK
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    record ${check}_wns_ns [ns [expr {min(0.0, $worst)}]]
    record ${check}_worst_slack_ns [ns $worst]
    record ${check}_tns_ns [ns [total_negative_slack -$side]]
    record ${check}_failing_endpoints $failing
    verdict $check [expr {$worst >= 0}] "worst slack [ns $worst] ns, $failing endpoints failing"
}

# PATHS ACROSS THE SLICE BOUNDARY
set boundary [get_pins -of_objects $slices]
foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set worst [expr {$worst eq "" ? "none" : [ns $worst]}]
    record ${check}_boundary_worst_slack_ns $worst
    puts "      $check across the slice boundary: worst slack $worst ns"
}

# REPORTS
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/$name.$check.txt
    report_checks -path_delay $side -through $boundary -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/$name.boundary_$check.txt
    report_checks -path_delay $side -slack_max 0 -group_path_count 500 -format end > $out/$name.${check}_ends.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$name.electrical.txt

# UNCONSTRAINED ENDPOINTS
check_setup -unconstrained_endpoints -verbose > $out/$name.unconstrained.txt
set unconstrained 0
regexp {(\d+) unconstrained endpoints} [read_text $out/$name.unconstrained.txt] -> unconstrained
record unconstrained_endpoints $unconstrained
puts "      unconstrained endpoints: $unconstrained"

record result [expr {[llength $failed] ? "fail" : "pass"}]
close $summary
puts "flat timing $mode $corner: [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]"
if {[llength $failed]} { exit 1 }
