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
