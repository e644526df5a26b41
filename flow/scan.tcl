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
# Flops of one clock are ordered along rows of height band (serpentine), and the order is cut
# into equal chains. Chains take the scan port pairs that nothing drives yet, in index order,
# so no chain crosses between clocks or into a hardened block.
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
        set flops [order $flops $band]
        set total [llength $flops]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set index [lindex $ports 0]
            set ports [lrange $ports 1 end]
            set input_port [$block findBTerm "scan_in\[$index\]"]
            set previous [$input_port getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$index\]"]
                $input_port connect $previous
            }
            foreach inst [lrange $flops $first $last] {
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
            puts "SCAN: chain $index on $clock, [expr {$last - $first + 1}] flops"
        }
    }
}

# CHAIN ORDER AFTER THE TREE
# Once the tree stands, the flops of each chain's clock are ordered leaf by leaf, so that
# most scan paths start and end on one leaf net and need no hold buffer. Each port pair keeps
# its chain, the chains of a clock share its flops equally, and buffers that served only the
# old order are removed.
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

proc scan::order_by_leaf {flops band} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set leaves [dict create]
    foreach inst $flops { dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $inst }
    set keyed {}
    dict for {leaf members} $leaves {
        set sx 0
        set sy 0
        foreach inst $members { lassign [$inst getLocation] x y; incr sx $x; incr sy $y }
        set x [expr {$sx / [llength $members]}]
        set y [expr {$sy / [llength $members]}]
        set row [expr {int($y / ($band * $unit))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[order [lindex $entry 2] 1.08]
    }
    return $ordered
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
        for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
            set head [head_net "scan_in\[$index\]"]
            if {$head eq "" || ![dict exists $members [[lindex $head 1] getName]]} continue
            set tail [tail_pin "scan_out\[$index\]"]
            if {$tail eq ""} { error "SCAN: no flop found behind scan_out\[$index\]" }
            lappend pairs [list $index [lindex $head 0] [lindex $tail 0]]
        }
        if {[llength $pairs] != $count} { error "SCAN: $count chains on $clock expected, [llength $pairs] found" }

        set flops {}
        foreach name [dict keys $members] {
            set inst [$block findInst $name]
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} { lappend old_nets [$input getNet]; $input disconnect }
            lappend flops $inst
        }
        set flops [order_by_leaf $flops $band]

        set total [llength $flops]
        set chain 0
        foreach pair $pairs {
            lassign $pair index previous tail
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            foreach inst [lrange $flops $first $last] {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_[$inst getName]"]
                    [$inst findITerm QN] connect $previous
                }
            }
            set old [$tail getNet]
            $tail disconnect
            lappend old_nets $old
            $tail connect $previous
            puts "SCAN: chain $index on $clock reordered by leaf, [expr {$last - $first + 1}] flops"
            incr chain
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
