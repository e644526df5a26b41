# The top's closing round: as the slice's (round.tcl), but its scan enable trees are repaired at
# their plain limits. The last setup, hold and slew misses of the routed design are repaired on
# its extracted parasitics ($::eco_spef) with a small margin, so that few cells change.
#
# Slew and load repair comes first, by the drivers alone (closing/slew.tcl). Run after setup
# repair, as it was up to run 11, the router's repair put chains of the smallest buffers on the
# long hub nets that setup repair had just sized: the top's worst paths then ran through a
# dozen BUFx2 and BUFx3 repeaters of 50 to 100 ps each, and its setup slack after the round
# fell from -0.021 ns in the repair to -0.298 ns routed (runs, Top routing, run 12 trials).
# Run first, it buffered 10,831 nets for sharper edges in run 24's round.
foreach corner {slow fast} { read_spef -corner $corner $::eco_spef }
# The constraints are read again on the extracted wires, so that the port budgets count from
# the clock arrivals that sign-off reads: read before the SPEF, they took another register's
# pin as the mean, and run 32's flow read hold from iw_addr met by 4.7 ps where sign-off read
# it 11 ps short (-3.0 ps in the flow with the constraints read again).
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] slew.tcl]
puts "ROUND: [closing::size_limit_drivers {-max_slew -max_capacitance} $flow::out/reports/$flow::stage.round_limits.txt ROUND] drivers sized up for slew and load"
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 5

# SCAN ENABLE
# The functional constraints hold the test controls at 0, which hides their trees from slew
# repair, so they are repaired with the case lifted. The slice's round keeps half of each limit
# in hand there; at the top that put 23,118 buffers on the scan enable trees, and the round's
# fresh route did not converge (4,730 markers after three iterations, run 12). The repair is
# held to the test controls' own trees: let loose on the whole top, it also buffered 6,583
# long hub nets for sharper edges after setup repair had sized them (run 25's first round,
# stopped).
proc test_control_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set tree_nets {}
    set buffers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [lsearch -exact $tree_nets [$net getName]] >= 0} continue
        lappend tree_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match {BUF*} [[$inst getMaster] getName]] || [lsearch -exact $buffers $inst] >= 0} continue
            lappend buffers $inst
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    return [list $tree_nets $buffers]
}
# The nets that still break a slew or load limit with the case lifted, which the drivers' sizes
# did not mend (the scan inputs of the slices, up to 1.1 ns on run 25's final stage), are
# repaired with them.
proc plain_name {name} { string map {\\ ""} $name }
set test_controls [get_ports -quiet {scan_en test_mode}]
set scope {}
foreach port {scan_en test_mode} {
    foreach name [lindex [test_control_tree $port] 0] { lappend scope [plain_name $name] }
}
puts "ROUND: [llength [lsort -unique $scope]] nets in the test controls' trees"
unset_case_analysis $test_controls
set report $flow::out/reports/$flow::stage.round_test_limits.txt
report_check_types -max_slew -max_capacitance -violators > $report
set handle [open $report]
set over 0
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
        lappend scope [plain_name [get_full_name $net]]
        incr over
    }
}
close $handle
set scope [lsort -unique $scope]
puts "ROUND: [llength $scope] nets repaired with the case lifted ($over pins over a limit)"
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact -sorted $scope [plain_name [$net getName]]] >= 0} continue
    $net setDoNotTouch 1
    lappend held $net
}
repair_design
set_case_analysis 0 $test_controls
foreach net $held { $net setDoNotTouch 0 }

# The routed wires of some scan enable nets came out three to four times their estimate, where
# the round's fresh route went round the register bands (a BUFx2 at 54 fF and 0.475 ns in the
# trial of run 12). The tree's buffers under BUFx6f are sized up to it; no net changes.
set sized 0
foreach inst [lindex [test_control_tree scan_en] 1] {
    if {[regexp {^BUFx([234])[f]?_ASAP7_75t_} [[$inst getMaster] getName]]} {
        if {[catch {replace_cell [$inst getName] BUFx6f_ASAP7_75t_R}]} {
            puts "ROUND: [$inst getName] kept its size"
        } else {
            incr sized
        }
    }
}
puts "ROUND: $sized scan enable buffers sized up to BUFx6f"

# PORT BUFFERS
# Placement gives every input a buffer, but timing repair may take one out under the functional
# case or join a gate to the port net again (test_mode met an AO21 beside its buffer after the
# placement of commit 74e06d7, and went unbuffered at run 12's sign-off). Each input but the
# clocks that meets a cell other than a buffer gets one here, after the last repair, and the
# buffers at the ports are held as they stand.
set block [ord::get_db_block]
set added 0
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk ring_clk}} continue
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
            -buffer_name port_buffer
        incr added
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk ring_clk}} continue
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    }
}
puts "ROUND: $added input ports given a buffer"
