source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
flow::open iwc_slice clock place

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops. Their clock pins come off the clock before the tree and go back after it onto the
# register tree beside the nearest flop on the same clock.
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
# With a 10 ps bound it kept back 53 ps for skew on purpose and padded the tree to it, so the
# tree is built with none; the view's insertion delay fell from 323 to 296 ps.
set max_skew 0
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew $max_skew -sink_clustering_enable

# Each SRAM clock pin gets a strong buffer of its own beside it, fed from two tree levels above
# the leaf of the nearest flop. The buffer and its long input wire take the place of those two
# levels, so the SRAM is clocked with the flops around it or a little before them, which its
# 50 ps hold time needs, and no leaf net carries the SRAM's 25 fF pin across the block.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set count 0
foreach {pin flops} $detached {
    lassign [$pin getAvgXY] - x y
    set nearest ""
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $flop; set best $distance }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set feed $leaf
    for {set level 0} {$level < 2} {incr level} {
        set above ""
        foreach sink [$feed getITerms] {
            if {[$sink isOutputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
                set above [[[$sink getInst] findITerm A] getNet]
            }
        }
        if {$above eq "" || $above eq "NULL"} break
        set feed $above
    }

    set name sram_clkbuf_$count
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
}
detailed_placement

# SCAN ORDER
scan::restitch $scan_chains

# REPAIR
flow::free_delay_cells
set hold_margin 5
flow::after_tree $hold_margin

flow::report
flow::save
