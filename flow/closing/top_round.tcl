# The top's closing round: as the slice's (round.tcl), but its scan enable trees are repaired at
# their plain limits. The last setup, hold and slew misses of the routed design are repaired on
# its extracted parasitics ($::eco_spef) with a small margin, so that few cells change.
#
# Slew and length repair comes first. Run after setup repair, as it was up to run 11, it put
# chains of the smallest buffers on the long hub nets that setup repair had just sized: the
# top's worst paths then ran through a dozen BUFx2 and BUFx3 repeaters of 50 to 100 ps each,
# and its setup slack after the round fell from -0.021 ns in the repair to -0.298 ns routed.
# In this order the same top reached -0.107 ns routed (runs, Top routing, run 12 trials).
foreach corner {slow fast} { read_spef -corner $corner $::eco_spef }
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 5

# SCAN ENABLE
# The functional constraints hold the test controls at 0, which hides their trees from slew
# repair, so they are repaired with the case lifted. The slice's round keeps half of each limit
# in hand there; at the top that put 23,118 buffers on the scan enable trees, and the round's
# fresh route did not converge (4,730 markers after three iterations, run 12).
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# The routed wires of some scan enable nets came out three to four times their estimate, where
# the round's fresh route went round the register bands (a BUFx2 at 54 fF and 0.475 ns in the
# trial of run 12). The tree's buffers under BUFx6f are sized up to it; no net changes.
proc scan_enable_buffers {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match {BUF*} [[$inst getMaster] getName]] || [lsearch -exact $found $inst] >= 0} continue
            lappend found $inst
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    return $found
}
set sized 0
foreach inst [scan_enable_buffers scan_en] {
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
