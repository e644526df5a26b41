source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc_slice clock place

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops. Their clock pins come off the clock before the tree and go back after it onto the
# leaf net of the nearest flop on the same clock, so they sit on the register tree.
set block [ord::get_db_block]
set detached {}
foreach inst [flow::insts_of fakeram_*] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set flops {}
    foreach sink [$net getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} { lappend flops [$sink getInst] }
    }
    if {![llength $flops]} { error "CLOCK: no flop shares the clock of [$inst getName]" }
    $pin disconnect
    lappend detached $pin $flops
}

# TREE
# The tree builder trades skew for slack unless bounded, and its wires are estimated on M5.
set max_skew 30
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew $max_skew -sink_clustering_enable

foreach {pin flops} $detached {
    lassign [$pin getAvgXY] - x y
    set nearest ""
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $flop; set best $distance }
    }
    $pin connect [[$nearest findITerm CLK] getNet]
}

# REPAIR
flow::free_delay_cells
set hold_margin 10
flow::after_tree $hold_margin

flow::report
flow::save
