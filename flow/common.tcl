namespace eval flow {
    variable dir [file dirname [file normalize [info script]]]
    variable level ""
    variable stage ""
    variable out ""
}

proc flow::setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# STAGE START AND END
proc flow::read_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] { read_liberty -corner fast $lib }
}

proc flow::open {level stage {previous ""}} {
    variable dir
    set flow::level $level
    set flow::stage $stage
    set flow::out $::env(LEVEL_DIR)
    file mkdir $flow::out/reports

    if {$previous eq ""} {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
        read_libraries
        read_verilog $::env(NETLIST)
        link_design $level
    } else {
        read_libraries
        read_db $flow::out/$previous.odb
    }

    # Port budgets count from the tree's mean arrival once it stands.
    set tree_built [expr {$previous in {clock route final} || [string match eco* $previous]}]
    if {$tree_built} { set ::clock_tree_built 1 }
    read_sdc $::env(SDC_FILE)
    if {$tree_built} { set_propagated_clock [all_clocks] }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
    uplevel #0 [list source [file join $dir $level setup.tcl]]
    if {$previous ne ""} { routing_layers }
    hook constraints
}

# The router's own settings live outside the flow, in the file that PNR_HOOK names.
proc flow::hook {point} {
    set file [setting PNR_HOOK]
    if {$file eq ""} return
    uplevel #0 [list source $file]
    if {[info commands ::pnr_hook::$point] ne ""} { ::pnr_hook::$point $flow::level $flow::stage }
}

proc flow::save {} {
    variable out
    variable stage
    hook save
    write_db $out/$stage.odb
    write_def $out/$stage.def

    # The netlist leaves out fill and decap cells, which have no function.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$stage.v
}

# REPORTS
proc flow::is_physical {master} {
    set kind [$master getType]
    expr {[string match "CORE_WELLTAP*" $kind] || [string match "CORE_SPACER*" $kind] || [string match "ENDCAP*" $kind]
          || [string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]}
}

proc flow::cell_summary {} {
    set block [ord::get_db_block]
    set counts [dict create cells 0 macros 0 taps 0 flops 0 scan_flops 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 lvt 0 rvt 0 slvt 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        } elseif {[is_physical $master]} {
            dict incr counts taps
            dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
        } else {
            set name [$master getName]
            dict incr counts cells
            dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
            if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
            if {[string match SDF* $name]} { dict incr counts scan_flops }
            switch -glob $name {
                *_ASAP7_75t_SL { dict incr counts slvt }
                *_ASAP7_75t_L { dict incr counts lvt }
                *_ASAP7_75t_R { dict incr counts rvt }
            }
        }
    }
    return $counts
}

proc flow::report {} {
    variable out
    variable stage
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set metrics [cell_summary]
    foreach {name box} [list die $die core $core] {
        dict set metrics ${name}_width_um [expr {[$box dx] / double($unit)}]
        dict set metrics ${name}_height_um [expr {[$box dy] / double($unit)}]
        dict set metrics ${name}_area_um2 [expr {[$box dx] * [$box dy] / pow($unit, 2)}]
    }
    set used [expr {[dict get $metrics cell_area] + [dict get $metrics tap_area] + [dict get $metrics macro_area]}]
    dict set metrics utilization_pct [expr {100.0 * $used / [dict get $metrics core_area_um2]}]
    set cells [dict get $metrics cells]
    dict set metrics slvt_pct [expr {$cells ? 100.0 * [dict get $metrics slvt] / $cells : 0}]

    if {[llength [all_clocks]]} {
        foreach corner {slow fast} {
            dict set metrics setup_wns_${corner}_ns [expr {min(0, [worst_slack -max -corner $corner]) / 1000.0}]
            dict set metrics setup_tns_${corner}_ns [expr {[total_negative_slack -max -corner $corner] / 1000.0}]
            if {$stage ni {floorplan pdn place}} {
                dict set metrics hold_wns_${corner}_ns [expr {min(0, [worst_slack -min -corner $corner]) / 1000.0}]
            }
        }
        report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $out/reports/$stage.setup.txt
        report_checks -path_delay max -corner slow -group_path_count 200 -format end > $out/reports/$stage.setup_ends.txt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/$stage.electrical.txt
    }

    # Routed stages count the router's markers and the signal nets left without wires.
    if {$stage in {route final eco}} {
        set markers 0
        set report $out/reports/[expr {$stage eq "eco" ? "eco" : "route"}].drc.rpt
        if {[file exists $report]} {
            set handle [::open $report]
            foreach line [split [read $handle] \n] { if {[string match "violation type:*" $line]} { incr markers } }
            close $handle
        } else {
            set markers -1
        }
        dict set metrics router_violations $markers
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[$net getWire] eq "NULL"} { incr unrouted }
        }
        dict set metrics unrouted_nets $unrouted
    }

    set handle [::open $out/reports/$stage.metrics w]
    dict for {name value} $metrics {
        if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.4f $value] }
        puts $handle "$name $value"
    }
    close $handle
    puts "FLOW [string toupper $stage]: [dict get $metrics cells] cells, utilization [format %.1f [dict get $metrics utilization_pct]]%"
    if {[dict exists $metrics setup_wns_slow_ns]} {
        puts "FLOW [string toupper $stage]: setup WNS [dict get $metrics setup_wns_slow_ns] ns, TNS [dict get $metrics setup_tns_slow_ns] ns at the slow corner"
    }
}

# GEOMETRY
proc flow::dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc flow::snap {value step} { expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0} }

proc flow::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]
}

proc flow::insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Pins of one group go in order into their stretch of an edge; place_pins then puts them on free tracks.
proc flow::pin_groups {edge start end groups} {
    set total 0
    foreach group $groups { incr total [llength $group] }
    set pitch [expr {($end - $start) / double($total)}]
    set at $start
    foreach group $groups {
        if {![llength $group]} continue
        set next [expr {$at + $pitch * [llength $group]}]
        set_io_pin_constraint -pin_names $group -region $edge:[format %.3f $at]-[format %.3f $next] -group -order
        set at $next
    }
}

proc flow::ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach port [get_ports $pattern] { lappend found [get_full_name $port] }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc flow::bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

# DATA FLOW
# The nearest port behind a pin, by a search back through cells and registers; nets of more
# than 64 pins (clocks, resets, enables) are not followed.
proc flow::nearest_port {iterm pattern {limit 20000}} {
    set queue [list [$iterm getNet]]
    set seen [dict create]
    for {set next 0} {$next < [llength $queue] && $next < $limit} {incr next} {
        set net [lindex $queue $next]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match $pattern [$bterm getName]]} { return [$bterm getName] }
        }
        if {[llength [$net getITerms]] > 64} continue
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            foreach input [[$pin getInst] getITerms] {
                if {[$input isInputSignal]} { lappend queue [$input getNet] }
            }
        }
    }
    return ""
}

proc flow::bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return -1
}

# AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival at the registers, so the constraints are read
# again once the tree stands, and repair works on the propagated clocks. Hold buffers can
# drive long wires, so slew is repaired after them.
proc flow::after_tree {hold_margin} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    repair_design
    detailed_placement
    check_placement
}

# The delay cells that hold repair needs are among those barred for pin access.
proc flow::free_delay_cells {} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}

# ROUTING
proc flow::route {layers hold_margin {repair 1}} {
    variable out
    global_route -guide_file $out/route.guide -congestion_report_file $out/reports/route.congestion.rpt
    if {$repair} {
        estimate_parasitics -global_routing
        global_route -start_incremental
        repair_timing -setup
        repair_timing -hold -hold_margin $hold_margin
        repair_design
        detailed_placement
        global_route -end_incremental
    }
    lassign [split $layers -] bottom top
    detailed_route -output_drc $out/reports/route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}

# ECO
# A net's pins and their cells' places and masters, so that a round's touched nets are found
# by comparison and only their wires are routed again.
# With footprints, a cell that changed only its threshold voltage counts as unchanged: the
# kit's three flavors of a cell share their outline and pin shapes.
proc flow::net_snapshot {{footprints 0}} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$footprints} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} master }
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]]
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

proc flow::touched_nets {before {footprints 0}} {
    set after [net_snapshot $footprints]
    set touched {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
    }
    return $touched
}

# FINAL
proc flow::fill {} {
    filler_placement {DECAP* FILLER*}
    global_connect
    check_placement
}

# Extraction reads the DEF that flow::save writes, in an OpenROAD session of its own that
# EXTRACT names, as sign-off extracts, and the stage's session times the routed layout on
# that SPEF. The router's own extraction put 10% more capacitance on the median net of top
# run 33 but 35% less on some long ones: it read the path from u_ingress.in_addr[19] to
# wr_valid[2] met by 2.6 ps where sign-off read it 12.2 ps short, and hold at the fast corner
# met where sign-off read five in_data registers 0.6 ps short.
proc flow::extract {} {
    variable out
    variable stage
    variable dir
    file mkdir $out/logs
    set ::env(EXTRACT_DEF) $out/$stage.def
    set ::env(EXTRACT_SPEF) $out/$stage.spef
    if {[catch {exec {*}$::env(EXTRACT) [file join $dir extract.tcl] > $out/logs/$stage.extract.log 2>@1} message]} {
        error "extraction of $stage failed ($out/logs/$stage.extract.log): $message"
    }
    foreach corner {slow fast} { read_spef -corner $corner $out/$stage.spef }
}
