# The last pass mends what the closing round left with as few changes as it can. Setup is
# repaired by threshold swaps alone, which keep each cell's footprint, so that no wire moves;
# hold and slew misses get buffers, whose few nets are routed again in place. The slice's
# timer already holds what switching neighbours take from hold, so a margin there is paid
# twice: a margin of 10 ps added 749 hold buffers and took its flow setup slack from 0 to
# -3 ps.
foreach corner {slow fast} { read_spef -corner $corner $::eco_spef }
repair_timing -setup -sequence vt_swap -setup_margin 5

# SRAM CLOCK SKEW
# The clock stage clocks each SRAM up to 80 ps ahead of the registers around it, which its
# 50 ps hold time needs. A few write paths then stay short of setup by a few ps with hold
# buffers in them, which setup repair cannot take out. A weaker buffer at the SRAM's clock pin
# moves its clock later, by about 1.4 times as much at the slow corner as at the fast one,
# where a hold buffer's delay grows about threefold. Each SRAM that misses the setup margin
# gets the buffer that leaves the most of its worst slack: setup into it and out of it, and
# hold into it (run records, Slice sign-off).
proc sram_worst_slack {ram} {
    set pins [get_pins [get_full_name $ram]/*]
    set slacks {}
    foreach paths [list [find_timing_paths -to $pins -path_delay max -corner slow] \
                       [find_timing_paths -from $ram -path_delay max -corner slow] \
                       [find_timing_paths -to $pins -path_delay min -corner fast]] {
        if {[llength $paths]} { lappend slacks [get_property [lindex $paths 0] slack] }
    }
    tcl::mathfunc::min {*}$slacks
}

proc sram_setup_slack {ram} {
    set paths [find_timing_paths -to [get_pins [get_full_name $ram]/*] -path_delay max -corner slow]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}

set clock_drives {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R}
foreach buffer [get_cells sram_clkbuf_*] {
    set ram [get_cells -of [get_pins -of [get_nets -of [get_pins [get_full_name $buffer]/Y]] -filter "direction == input"]]
    if {[sram_setup_slack $ram] >= 5} continue
    set best [get_property $buffer ref_name]
    set best_slack [sram_worst_slack $ram]
    set start $best
    foreach drive $clock_drives {
        replace_cell $buffer $drive
        set slack [sram_worst_slack $ram]
        if {$slack > $best_slack} { set best $drive; set best_slack $slack }
    }
    replace_cell $buffer $best
    puts [format "SKEW: %s %s -> %s, worst slack %.2f ps" [get_full_name $ram] $start $best $best_slack]
}
repair_timing -hold -hold_margin [flow::setting PATCH_HOLD_MARGIN 0]

# TEST CONTROLS
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
