source [file join [file dirname [info script]] .. flow common.tcl]

namespace eval rev120 {}

# FROZEN CLOCK TREE
# Every net of the clock network and each cell that drives one are held, so that no repair
# sizes a tree buffer or moves a register to another leaf.
proc rev120::hold_clock_tree {} {
    set nets 0
    set cells 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
        incr nets
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set_dont_touch [get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]]
            incr cells
        }
    }
    puts "ROUND: $nets clock nets and $cells of their drivers held"
}

# Master, place and orientation of each standard cell, fill and taps aside.
proc rev120::cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[flow::is_physical $master] || [$master isBlock]} continue
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Cells that kept their master are locked while the new and resized ones are legalized, so
# that no cell moves only to make room.
proc rev120::legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# One entry for each standard cell that was added, removed, resized or swapped, or moved.
proc rev120::touched_cells {before after} {
    set entries {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend entries [list $name added [lindex $state 0]]
            continue
        }
        lassign [dict get $before $name] master location orient
        set kinds {}
        if {$master ne [lindex $state 0]} { lappend kinds resized }
        if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} { lappend kinds moved }
        if {[llength $kinds]} { lappend entries [list $name [join $kinds ,] "$master [lindex $state 0]"] }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} { lappend entries [list $name removed [lindex $state 0]] }
    }
    lsort -index 0 $entries
}

# HOLD CELLS ON LATE PATHS
# The base's hold cells were chosen at its own period. On a path that misses setup at the
# revision's, each is resized to the delay cell or small buffer that gains the most setup at
# its endpoint while every path through it keeps the given hold slack at the fast corner.
# Setup repair itself never gives back hold slack that the base holds.
proc rev120::worst_hold_through {inst} {
    set paths [find_timing_paths -through [get_pins [get_full_name $inst]/Y] -path_delay min -corner fast]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}

proc rev120::endpoint_setup {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -corner slow]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}

proc rev120::trim_hold_cells {hold_floor} {
    set delay_cells {}
    foreach size {1 2 3 4} { foreach vt {R L SL} { lappend delay_cells HB${size}xp67_ASAP7_75t_$vt } }
    foreach vt {R L SL} { lappend delay_cells BUFx2_ASAP7_75t_$vt }
    set resized 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of $pin]
            set master [get_property $inst ref_name]
            if {![string match HB*xp67_* $master] && ![string match hold* [get_full_name $inst]]} continue
            set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
            if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
            set best $master
            set best_setup [rev120::endpoint_setup $end]
            foreach candidate $delay_cells {
                if {$candidate eq $master} continue
                replace_cell $inst $candidate
                set setup [rev120::endpoint_setup $end]
                if {$setup > $best_setup + 0.5 && [rev120::worst_hold_through $inst] >= $hold_floor} {
                    set best $candidate
                    set best_setup $setup
                }
            }
            replace_cell $inst $best
            if {$best ne $master} { incr resized }
        }
    }
    puts "ROUND: $resized hold cells on late paths resized"
}
