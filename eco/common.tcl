source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow closing hold.tcl]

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
