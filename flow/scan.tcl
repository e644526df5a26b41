namespace eval scan {}

# FLOP SWAP
# Every plain flop but those matched by exclude (synchronizers) becomes an SDFH of the same
# threshold. Both store the complement on QN, so the function keeps its polarity. The scan
# input stays open until the chains are stitched by place.
proc scan::swap {exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude { if {[string match $pattern $name]} { set skip 1 } }
        if {$skip} { incr kept; continue }

        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$threshold] $name]
        dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "SCAN: $swapped flops swapped for scan flops, $kept left out"
    return $swapped
}

# CHAIN STITCHING
# Each clock's scan ports stand together on one edge, so every chain runs out from its ports and
# back. The flops nearest the ports, two a chain, are taken out first as the chains' ends, so
# that no port wire needs a repeater. The rest are cut by their angle about the ports into equal
# wedges, one a chain, and each wedge into two halves: the chain runs outwards through the first
# half and back through the second, in bands of distance (serpentine). Chains take the scan port
# pairs that nothing drives yet, in index order, so no chain crosses between clocks or into a
# hardened block.
proc scan::free_ports {} {
    set block [ord::get_db_block]
    set free {}
    for {set index 0} {[set input [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set net [$input getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend free $index }
    }
    return $free
}

proc scan::order {insts band} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $unit))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The middle of the given ports and the direction into the die from the edge that they stand on.
proc scan::port_point {ports} {
    set block [ord::get_db_block]
    set sx 0.0
    set sy 0.0
    foreach port $ports {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sx / [llength $ports]}]
    set y [expr {$sy / [llength $ports]}]
    set die [$block getDieArea]
    set gaps [list [list [expr {$x - [$die xMin]}] 1 0] [list [expr {[$die xMax] - $x}] -1 0] \
        [list [expr {$y - [$die yMin]}] 0 1] [list [expr {[$die yMax] - $y}] 0 -1]]
    lassign [lindex [lsort -real -index 0 $gaps] 0] - normal_x normal_y
    list $x $y $normal_x $normal_y
}

# Units are {x y weight item}, a flop or a clock leaf. Returns one list of units a chain, each in
# chain order.
proc scan::loop_order {units point count band} {
    lassign $point px py nx ny
    set step [expr {$band * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    set total 0
    foreach unit $units {
        lassign $unit x y weight
        set dx [expr {$x - $px}]
        set dy [expr {$y - $py}]
        set angle [expr {atan2($nx * $dy - $ny * $dx, $nx * $dx + $ny * $dy)}]
        lappend keyed [list $angle [expr {hypot($dx, $dy)}] $unit]
        incr total $weight
    }
    set keyed [lsort -real -index 0 $keyed]

    set chains {}
    set done 0
    set next 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set goal [expr {($chain + 1) * $total / double($count)}]
        set wedge {}
        set weight 0
        while {$next < [llength $keyed] && ($done + $weight < $goal - 1e-6 || $chain == $count - 1)} {
            set entry [lindex $keyed $next]
            lappend wedge $entry
            incr weight [lindex $entry 2 2]
            incr next
        }

        # Out through the first half, back through the second.
        set half 0
        set split 0
        foreach entry $wedge {
            if {2 * $half >= $weight} break
            incr half [lindex $entry 2 2]
            incr split
        }
        set outward {}
        set inward {}
        foreach entry [lrange $wedge 0 [expr {$split - 1}]] {
            lassign $entry angle distance unit
            set band_index [expr {int($distance / $step)}]
            lappend outward [list $band_index [expr {$band_index % 2 ? -$angle : $angle}] $distance $unit]
        }
        foreach entry [lrange $wedge $split end] {
            lassign $entry angle distance unit
            set band_index [expr {int($distance / $step)}]
            lappend inward [list $band_index [expr {$band_index % 2 ? $angle : -$angle}] $distance $unit]
        }
        set outward [lsort -integer -index 0 [lsort -real -index 1 $outward]]
        set inward [lsort -integer -decreasing -index 0 [lsort -real -index 1 $inward]]

        lappend chains [lmap entry [concat $outward $inward] { lindex $entry 3 }]
        set done [expr {$done + $weight}]
    }
    return $chains
}

proc scan::flop_units {flops} {
    lmap inst $flops {
        lassign [$inst getLocation] x y
        list $x $y 1 $inst
    }
}

# The two flops nearest the ports for each chain, in order of their angle about the ports, so
# that chain k starts at end 2k and stops at end 2k + 1 beside its own wedge.
proc scan::chain_ends {flops point count} {
    lassign $point px py nx ny
    set nearest [lrange [lsort -real -index 0 [lmap inst $flops { list [distance $inst $px $py] $inst }]] 0 [expr {2 * $count - 1}]]
    set keyed {}
    foreach entry $nearest {
        lassign [[lindex $entry 1] getLocation] x y
        set dx [expr {$x - $px}]
        set dy [expr {$y - $py}]
        lappend keyed [list [expr {atan2($nx * $dy - $ny * $dx, $nx * $dx + $ny * $dy)}] [lindex $entry 1]]
    }
    lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }
}

proc scan::distance {inst x y} {
    lassign [$inst getLocation] fx fy
    expr {abs($fx - $x) + abs($fy - $y)}
}

proc scan::without {items removed} {
    set gone [dict create]
    foreach item $removed { dict set gone $item 1 }
    lmap item $items { if {[dict exists $gone $item]} continue; set item }
}

proc scan::drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        $bterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $net
}

proc scan::stitch {chains {band 5.4}} {
    set block [ord::get_db_block]
    set ports [free_ports]
    set needed 0
    foreach {clock count} $chains { incr needed $count }
    if {[llength $ports] < $needed} { error "SCAN: $needed chains but only [llength $ports] free scan ports" }

    foreach {clock count} $chains {
        set flops {}
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
        }
        set indices [lrange $ports 0 [expr {$count - 1}]]
        set ports [lrange $ports $count end]
        set pins {}
        foreach index $indices { lappend pins "scan_in\[$index\]" "scan_out\[$index\]" }

        set point [port_point $pins]
        set ends [chain_ends $flops $point $count]
        foreach index $indices units [loop_order [flop_units [without $flops $ends]] $point $count $band] {start end} $ends {
            set members [concat [list $start] [lmap unit $units { lindex $unit 3 }] [list $end]]
            set input_port [$block findBTerm "scan_in\[$index\]"]
            set previous [$input_port getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$index\]"]
                $input_port connect $previous
            }
            foreach inst $members {
                set input [$inst findITerm SI]
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_[$inst getName]"]
                    [$inst findITerm QN] connect $previous
                }
            }
            drive_port "scan_out\[$index\]" $previous
            puts "SCAN: chain $index on $clock, [llength $members] flops"
        }
    }
}

# CHAIN ORDER AFTER THE TREE
# Once the tree stands, the flops of each chain's clock are ordered leaf by leaf, so that
# most scan paths start and end on one leaf net and need no hold buffer. The chain ends are
# taken as in the first order, and the leaves take the place of flops in its wedges and bands,
# so the chains differ by up to a leaf in length. Each port pair keeps its chain, and buffers
# that served only the old order are removed.
proc scan::is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc scan::is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc scan::driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# The net that feeds the chain's first scan input, behind the input port's buffers.
proc scan::head_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return [list $net $inst] }
            if {[is_repeater $inst] && [$iterm isInputSignal]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    return ""
}

# The pin that leads from the last flop to the output port alone, through buffers and the
# scan_en gate. Repair may have buffered the last flop's output for its other loads too, so
# the walk stops at the first net that has other loads.
proc scan::load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

proc scan::tail_pin {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set load $bterm
    set net [$bterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq ""} break
        set inst [$source getInst]
        if {[is_scan_flop $inst]} { return [list $load $inst] }
        if {[load_count $net] > 1} { return [list $load $inst] }
        set next ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set from [driver [$input getNet]]
            if {$from ne "" && ([is_scan_flop [$from getInst]] || [is_repeater [$from getInst]])} { set next $input }
        }
        if {$next eq ""} break
        set load $next
        set net [$next getNet]
    }
    return ""
}

# Each leaf is a unit at the middle of its flops, whose own order runs from the end nearer the
# flop before it.
proc scan::leaf_units {flops} {
    set leaves [dict create]
    foreach inst $flops { dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $inst }
    set units {}
    dict for {leaf members} $leaves {
        set sx 0
        set sy 0
        foreach inst $members { lassign [$inst getLocation] x y; incr sx $x; incr sy $y }
        lappend units [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] [llength $members] $members]
    }
    return $units
}

proc scan::flatten {leaves start} {
    lassign [$start getLocation] x y
    set flops {}
    foreach unit $leaves {
        set members [order [lindex $unit 3] 1.08]
        if {[distance [lindex $members end] $x $y] < [distance [lindex $members 0] $x $y]} { set members [lreverse $members] }
        lappend flops {*}$members
        lassign [[lindex $members end] getLocation] x y
    }
    return $flops
}

# A chain that ends beside its port meets the port buffer, which placement holds with
# dont_touch, so the hold is lifted for the change alone.
proc scan::reconnect {pin net} {
    set held 0
    if {[string match *dbITerm* $pin]} {
        set inst [$pin getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $net
    if {$held} { $inst setDoNotTouch 1 }
}

proc scan::restitch {chains {band 10.8}} {
    set block [ord::get_db_block]
    set old_nets {}
    foreach {clock count} $chains {
        set members {}
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {[is_scan_flop $inst]} { dict set members [$inst getName] 1 }
        }

        # The port pairs whose chains run on this clock.
        set pairs {}
        set pins {}
        for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
            set head [head_net "scan_in\[$index\]"]
            if {$head eq "" || ![dict exists $members [[lindex $head 1] getName]]} continue
            set tail [tail_pin "scan_out\[$index\]"]
            if {$tail eq ""} { error "SCAN: no flop found behind scan_out\[$index\]" }
            lappend pairs [list $index [lindex $head 0] [lindex $tail 0]]
            lappend pins "scan_in\[$index\]" "scan_out\[$index\]"
        }
        if {[llength $pairs] != $count} { error "SCAN: $count chains on $clock expected, [llength $pairs] found" }

        set flops {}
        foreach name [dict keys $members] {
            set inst [$block findInst $name]
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} { lappend old_nets [$input getNet]; $input disconnect }
            lappend flops $inst
        }

        set point [port_point $pins]
        set ends [chain_ends $flops $point $count]
        foreach pair $pairs leaves [loop_order [leaf_units [without $flops $ends]] $point $count $band] {start end} $ends {
            lassign $pair index previous tail
            set members [concat [list $start] [flatten $leaves $start] [list $end]]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_[$inst getName]"]
                    [$inst findITerm QN] connect $previous
                }
            }
            lappend old_nets [$tail getNet]
            reconnect $tail $previous
            puts "SCAN: chain $index on $clock reordered by leaf, [llength $members] flops"
        }
    }

    # Buffers left driving nothing came from the old order.
    set removed 0
    while {[llength $old_nets]} {
        set next {}
        foreach net [lsort -unique $old_nets] {
            if {[catch {$net getName}]} continue
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads || [llength [$net getBTerms]]} continue
            set source [driver $net]
            if {$source eq "" || ![is_repeater [$source getInst]]} continue
            set inst [$source getInst]
            set feed ""
            foreach input [$inst getITerms] { if {[$input isInputSignal]} { set feed [$input getNet] } }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            if {$feed ne "" && $feed ne "NULL"} { lappend next $feed }
            incr removed
        }
        set old_nets $next
    }
    puts "SCAN: $removed buffers of the old order removed"
}
