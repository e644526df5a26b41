namespace eval closing {}

# HOLD CELLS ON LATE PATHS
# Hold repair pads a path once, on the clock of its own stage, and no later repair gives that
# padding back: setup repair keeps every hold cell. On each path that comes within the setup
# target, a hold cell whose fast-corner delay the path's hold slack can spare, down to the
# floor, is taken out, and one that it cannot spare is resized to the delay cell or small
# buffer that gains the most setup with the floor kept.
proc closing::fast_hold_path {inst} {
    lindex [find_timing_paths -through [get_pins [get_full_name $inst]/Y] -path_delay min -corner fast] 0
}

proc closing::path_slack {path} {
    expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

# Delay of the cell on the path, from its input pin to its output pin.
proc closing::cell_delay {path inst} {
    set name [get_full_name $inst]
    set before ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set before [get_property $point arrival] }
        if {$pin eq "$name/Y" && $before ne ""} { return [expr {[get_property $point arrival] - $before}] }
    }
    return 1e6
}

# A cell beside a port stays, so that no port meets logic without a buffer between.
proc closing::at_port {db_inst} {
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

proc closing::endpoint_setup {pin} {
    closing::path_slack [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
}

proc closing::trim_hold_cells {setup_target hold_floor} {
    set delay_cells {}
    foreach size {1 2 3 4} { foreach vt {R L SL} { lappend delay_cells HB${size}xp67_ASAP7_75t_$vt } }
    foreach vt {R L SL} { lappend delay_cells BUFx2_ASAP7_75t_$vt }
    set block [ord::get_db_block]
    set removed 0
    set resized 0
    set at_port [dict create]
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
                      -slack_max $setup_target] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach name $ends {
        set end [get_pins -quiet $name]
        if {$end eq ""} { set end [get_ports $name] }
        set path [lindex [find_timing_paths -to $end -path_delay max -corner slow] 0]
        if {[closing::path_slack $path] >= $setup_target} continue
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of $pin]
            if {![string match hold* [get_full_name $inst]] && ![string match HB*xp67_* [get_property $inst ref_name]]} continue
            set db_inst [$block findInst [get_full_name $inst]]
            if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
            lappend cells $inst
            dict set at_port [get_full_name $inst] [closing::at_port $db_inst]
        }
        foreach inst $cells {
            set hold_path [closing::fast_hold_path $inst]
            set spare [expr {[closing::path_slack $hold_path] - [closing::cell_delay $hold_path $inst]}]
            if {$spare >= $hold_floor && ![dict get $at_port [get_full_name $inst]]} {
                remove_buffers $inst
                incr removed
                continue
            }
            set master [get_property $inst ref_name]
            set best $master
            set best_setup [closing::endpoint_setup $end]
            foreach candidate $delay_cells {
                if {$candidate eq $master} continue
                replace_cell $inst $candidate
                set setup [closing::endpoint_setup $end]
                if {$setup > $best_setup + 0.5 && [closing::path_slack [closing::fast_hold_path $inst]] >= $hold_floor} {
                    set best $candidate
                    set best_setup $setup
                }
            }
            replace_cell $inst $best
            if {$best ne $master} { incr resized }
        }
    }
    puts "HOLD CELLS: [llength $ends] endpoints within $setup_target ps, $removed hold cells taken out, $resized resized"
}
