set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set level iwc
set out [open $::env(CLOCK_REPORT) w]

proc line {text} {
    global out
    puts $out $text
    puts $text
}

proc ps {value} { format %.1f $value }

# DESIGN AND ONE CORNER
# Each corner runs in a session of its own, so that every arrival below is that corner's.
source [file join [file dirname [info script]] .. flow common.tcl]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_[string toupper $corner]_LIBS)]
foreach lib $libraries { read_liberty $lib }
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow::dir $level setup.tcl]

set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
line "clock report of [file tail $database], $corner corner, $parasitics"
line "arrivals are the late clock arrivals at the clock pins (rise, derates included), in ps"
line ""

# REGISTER GROUPS
# A register belongs to the group of the clock gate above it. Ungated registers that a port
# reaches through buffers alone, or that reach a port so, are port registers.
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }

set gate_of [dict create]
proc gate_above {net} {
    global gate_of
    set id [$net getId]
    if {[dict exists $gate_of $id]} { return [dict get $gate_of $id] }
    set gate ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
        } elseif {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set gate [gate_above [$input getNet]] }
            }
        }
    }
    dict set gate_of $id $gate
    return $gate
}

# Database names escape their brackets and timer names do not, so the keys drop the escapes.
set port_flops [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match ring_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net]
        for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
            set next {}
            foreach each $nets {
                foreach iterm [$each getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set port_flops [string map {\\ ""} [$inst getName]] 1
                    } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    } else {
        for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} break
            if {[is_flop $driver]} {
                dict set port_flops [string map {\\ ""} [$driver getName]] 1
                break
            }
            if {![is_repeater $driver]} break
            set net [[$driver findITerm A] getNet]
        }
    }
}

set groups {port fifo capture dispatch other}
set group_of [dict create]
set arrival [dict create]
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} continue
        set gate [gate_above [$pin getNet]]
        if {$clock eq "ring_clk"} {
            set group ring
        } elseif {[string match u_ingress.fifo* $gate]} {
            set group fifo
        } elseif {[string match u_egress.capture* $gate]} {
            set group capture
        } elseif {[string match u_ingress.dispatch* $gate]} {
            set group dispatch
        } elseif {$gate eq "" && [dict exists $port_flops $name]} {
            set group port
        } else {
            set group other
        }
        dict set group_of $name $group
        dict set arrival $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
}

# INSERTION DELAY
proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

set by_group [dict create]
dict for {name group} $group_of { dict lappend by_group $group [dict get $arrival $name] }
line "INSERTION DELAY"
line [format "%-10s %8s %8s %8s %8s %8s" group registers min mean max spread]
set everything {}
foreach group [concat $groups ring] {
    if {![dict exists $by_group $group]} continue
    set values [dict get $by_group $group]
    if {$group ne "ring"} { lappend everything {*}$values }
    lassign [stats $values] low mean high
    line [format "%-10s %8d %8s %8s %8s %8s" $group [llength $values] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
}
lassign [stats $everything] low mean high
line [format "%-10s %8d %8s %8s %8s %8s" "all clk" [llength $everything] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
line ""

# SLICE CLOCK PINS
# The view's insertion delay is its max_clock_tree_path table at the slew on the pin.
proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc view_insertion {lib slew} {
    set text [read_text $lib]
    set start [string first "pin(\"clk\")" $text]
    if {$start < 0} { set start [string first "pin(clk)" $text] }
    set pin_text [string range $text $start [expr {$start + 20000}]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $pin_text -> template values]} {
        error "CLOCK: no max_clock_tree_path on the clock pin in $lib"
    }
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp $pattern $text -> index]} {
        error "CLOCK: no template $template in $lib"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    for {set step 1} {$step < [llength $slews] - 1 && [lindex $slews $step] < $slew} {incr step} {}
    set low [lindex $slews [expr {$step - 1}]]
    set high [lindex $slews $step]
    set fraction [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $delays [expr {$step - 1}]] + $fraction * ([lindex $delays $step] - [lindex $delays [expr {$step - 1}]])}
}

set slice_lib [lindex $::env(MACRO_[string toupper $corner]_LIBS) 0]
set slice_arrival [dict create]
line "SLICE CLOCK PINS"
line [format "%-10s %8s %8s %8s %8s" slice pin slew view sum]
set slices {}
foreach each [$block getInsts] {
    if {[[$each getMaster] isBlock]} { lappend slices [$each getName] }
}
foreach inst [lsort -dictionary $slices] {
    set pin [get_pins $inst/clk]
    set at [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set view [view_insertion $slice_lib $slew]
    dict set slice_arrival $inst [expr {$at + $view}]
    line [format "%-10s %8s %8s %8s %8s" $inst [ps $at] [ps $slew] [ps $view] [ps [expr {$at + $view}]]]
}
lassign [stats [dict values $slice_arrival]] low mean high
line [format "spread of the sums %s ps (%s to %s), against the registers' mean of %s ps" \
    [ps [expr {$high - $low}]] [ps $low] [ps $high] [ps [lindex [stats $everything] 1]]]
line ""

# SKEW BETWEEN GROUPS
# Every register-to-register pair on a data path, found backwards from each register's data
# pin and each slice input. The skew of a pair is the capture arrival minus the launch arrival.
set pairs [dict create]
proc add_pairs {to capture_group capture_at} {
    global group_of arrival slice_arrival pairs
    foreach start [get_fanin -to $to -startpoints_only -flat] {
        set cell [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $group_of $cell]} {
            set launch_group [dict get $group_of $cell]
            set launch_at [dict get $arrival $cell]
        } elseif {[dict exists $slice_arrival $cell]} {
            set launch_group slice
            set launch_at [dict get $slice_arrival $cell]
        } else {
            continue
        }
        if {($launch_group eq "ring") != ($capture_group eq "ring")} continue
        dict lappend pairs "$launch_group $capture_group" [expr {$capture_at - $launch_at}]
    }
}

dict for {name group} $group_of {
    set data [get_pins -quiet $name/D]
    if {[llength $data]} { add_pairs $data $group [dict get $arrival $name] }
}
dict for {inst at} $slice_arrival {
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$inst/clk"} continue
        if {[string match $inst/scan* [get_full_name $pin]]} continue
        add_pairs $pin slice $at
    }
}

line "SKEW BETWEEN GROUPS"
line [format "%-10s %-10s %8s %8s %8s %8s %8s" launch capture paths min mean max spread]
foreach launch [concat $groups slice ring] {
    foreach capture [concat $groups slice ring] {
        if {![dict exists $pairs "$launch $capture"]} continue
        set values [dict get $pairs "$launch $capture"]
        lassign [stats $values] low mean high
        line [format "%-10s %-10s %8d %8s %8s %8s %8s" $launch $capture [llength $values] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
    }
}
line ""

# SLACK BY CAPTURE GROUP
# Setup at the slow corner and hold at the fast one, at register data inputs and slice inputs.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set slacks [dict create]
dict for {name group} $group_of {
    set data [get_pins -quiet $name/D]
    if {[llength $data]} { dict lappend slacks $group [get_property $data $property] }
}
foreach inst $slices {
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin direction] ne "input" || [string match $inst/scan* [get_full_name $pin]]} continue
        if {[get_full_name $pin] eq "$inst/clk"} continue
        dict lappend slacks slice [get_property $pin $property]
    }
}
line "[string toupper $check] SLACK BY CAPTURE GROUP"
line [format "%-10s %8s %8s %8s %10s" group pins worst missing "total (ns)"]
foreach group [concat $groups ring slice] {
    if {![dict exists $slacks $group]} continue
    set values [lsearch -all -inline -not -regexp [dict get $slacks $group] {^(INF|-INF|)$}]
    set missing 0
    set total 0.0
    foreach value $values {
        if {$value < 0} { incr missing; set total [expr {$total + $value}] }
    }
    line [format "%-10s %8d %8s %8d %10.3f" $group [llength $values] [ps [tcl::mathfunc::min 1e9 {*}$values]] $missing [expr {$total / 1000.0}]]
}
line ""

# CELLS BY KIND
# Kinds go by the instance names that the flow's steps give and by master.
proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(clkbuf|clkload|clock_|port_clock_delay|sram_clkbuf)} $name]} { return clock }
    if {[string match hold* $name]} { return hold }
    if {[regexp {^(rebuffer|split)} $name]} { return setup }
    if {[regexp {^(load_slew|max_length|max_cap|fanout)} $name]} { return slew }
    if {[regexp {^(input|output|port_buffer)[0-9]*$} $name]} { return port }
    return other
}
set kinds [dict create clock 0 hold 0 setup 0 slew 0 port 0 other 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [flow::is_physical $master]} continue
    dict incr kinds [kind_of $inst]
    incr total
}
line "CELLS BY KIND"
foreach {kind text} {clock "clock tree buffers and gates" hold "hold buffers" setup "setup repeaters" \
        slew "slew and length repeaters" port "port buffers" other "other cells"} {
    line [format "%-28s %8d" $text [dict get $kinds $kind]]
}
line [format "%-28s %8d" "placed cells" $total]
line ""

# HOLD BUFFERS BY CAPTURE
# Each hold buffer counts once, for the first pin found behind it through repeaters alone:
# a register's data or scan input, or a slice input.
set counted [dict create]
set behind [dict create]
proc count_hold {pin where} {
    global counted behind
    if {$pin eq "NULL"} return
    set net [$pin getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set source ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
        if {$source eq "" || ![is_repeater $source]} return
        if {[string match hold* [$source getName]] && ![dict exists $counted [$source getName]]} {
            dict set counted [$source getName] 1
            dict incr behind $where
        }
        set net [[$source findITerm A] getNet]
    }
}
dict for {name group} $group_of {
    set inst [$block findInst $name]
    count_hold [$inst findITerm D] $group
    count_hold [$inst findITerm SI] scan
}
foreach inst $slices {
    foreach iterm [[$block findInst $inst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { count_hold $iterm slice }
    }
}
line "HOLD BUFFERS BY CAPTURE"
foreach where [concat $groups ring slice scan] {
    if {[dict exists $behind $where]} { line [format "%-28s %8d" $where [dict get $behind $where]] }
}
line [format "%-28s %8d" "behind no capture pin" [expr {[dict get $kinds hold] - [dict size $counted]}]]
close $out
