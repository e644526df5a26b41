# The top's patches: with the clock nets' wires kept through the round's fresh route, the flow
# found 8 pins over the slew limit and 49 endpoints within 8 ps of hold at the fast corner,
# where sign-off read hold 2 ps short on two of them, and sign-off read the port registers
# of in_data clocked up to 49 ps before the ports' mean (run 15b). The router's slew repair
# also buffers every net over the slices for sharper edges, which no limit asks for: on this
# top it changed 1,861 nets. A patch sizes up the drivers of the pins over the limit
# instead, delays the clock leaves of the early port registers, and repairs setup and then
# hold with 8 ps in hand.
#
# The first patch repairs setup with sizing and buffering as well. It touches some 31,000
# nets, so the top is routed afresh once more, and sign-off read the round's threshold swaps
# alone 99 ps short on 1,058 endpoints (run 16). The last patch sizes and swaps thresholds
# only, and its few nets are routed again in place.
foreach corner {slow fast} { read_spef -corner $corner $::eco_spef }
# The constraints are read again on the extracted wires, so that the port budgets count from
# the clock arrivals that sign-off reads: read before the SPEF, they took another register's
# pin as the mean, and run 32's flow read hold from iw_addr met by 4.7 ps where sign-off read
# it 11 ps short (-3.0 ps in the flow with the constraints read again).
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SLEW
source [file join [file dirname [info script]] slew.tcl]
closing::size_limit_drivers -max_slew $flow::out/reports/$flow::stage.patch_slew.txt PATCH
# A driver sized up once does not carry a long net: after run 25's round the slices' scan
# inputs, driven by AND2x4 gates 220 to 280 um away, stayed at 600 to 850 ps against the limit
# of 320 ps. The nets still over a limit get the router's repair, held to them alone.
set over [closing::limit_nets {-max_slew -max_capacitance} $flow::out/reports/$flow::stage.patch_limits.txt]
if {[llength $over]} {
    closing::repair_only $over
    puts "PATCH: [llength $over] nets over a limit repaired with buffers"
}

# HELD PORT BUFFERS
# The round holds the ports' buffers as they stand, so no repair sizes them. Run 25's sign-off
# read port_buffer26007, a BUFx4 driving scan_out[13] over 581 um from the east slices to the
# west edge, at 333.7 ps against 320 ps, where the flow read it under 288 ps and the port at
# the far end at 1.77 ns. A held port buffer whose output or port comes within a tenth of the
# limit (the library's 320 ps at the slow corner) is sized up to BUFx8; the net keeps its wires.
set_max_transition 288 [current_design]
set report $flow::out/reports/$flow::stage.patch_port_slew.txt
report_check_types -max_slew -violators > $report
set_max_transition 320 [current_design]
set handle [open $report]
set port_buffers {}
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set sink [get_pins -quiet $pin]
    if {$sink eq ""} { set sink [get_ports -quiet $pin] }
    if {$sink eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $sink] -filter "direction == output"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || ![$inst isDoNotTouch]} continue
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor] && $drive < 8} {
            dict set port_buffers [$inst getName] BUFx8_ASAP7_75t_$flavor
        }
    }
}
close $handle
dict for {name master} $port_buffers {
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    replace_cell $name $master
    $inst setDoNotTouch 1
    puts "PATCH: held port buffer $name sized up to $master"
}

# PORT REGISTER CLOCKS
# Port registers are the flops that a port of the mesh clock's domain (not ring_*) reaches
# through buffers and inverters alone. Each
# clock leaf whose port registers arrive over 20 ps before the ports' mean gets a delay buffer
# at its input for each 20 ps.
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }

set port_flops {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match ring_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net]
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach n $nets {
                foreach iterm [$n getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                        lappend port_flops [$inst getName]
                    } elseif {[is_repeater $inst]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    } else {
        set n $net
        for {set depth 0} {$depth < 6 && $n ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$n getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} break
            if {[is_flop $driver]} {
                lappend port_flops [$driver getName]
                break
            }
            if {![is_repeater $driver]} break
            set n "NULL"
            foreach in [$driver getITerms] { if {[$in isInputSignal]} { set n [$in getNet] } }
        }
    }
}
set port_flops [lsort -unique $port_flops]

set total 0.0
set arrival [dict create]
foreach name $port_flops {
    set pin [get_pins $name/CLK]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk] < 0} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} continue
    dict set arrival $name $value
    set total [expr {$total + $value}]
}
set mean [expr {$total / max(1, [dict size $arrival])}]
puts "PATCH: [dict size $arrival] port registers, mean clock arrival [format %.1f $mean] ps"

set leaves [dict create]
dict for {name value} $arrival {
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend leaves [[$iterm getInst] getName] $value }
    }
}
set delayed 0
dict for {leaf values} $leaves {
    set early [expr {$mean - [tcl::mathfunc::max {*}$values]}]
    set count [expr {int($early / 20.0)}]
    if {$count < 1} continue
    set inst [$block findInst $leaf]
    if {![is_repeater $inst]} continue
    set input ""
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getMTerm] } }
    for {set step 0} {$step < min($count, 3)} {incr step} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $leaf/[$input getName]] \
            -buffer_name port_clock_delay -net_name port_clock_delay
        incr delayed
    }
    puts "PATCH: clock leaf $leaf [format %.1f $early] ps early, $count delay buffers"
}
puts "PATCH: $delayed clock delay buffers"

# TIMING
if {$::eco_pass < $::env(ECO_PASSES)} {
    repair_timing -setup -sequence "size,vt_swap,buffer,unbuffer,swap" -setup_margin 5
} else {
    repair_timing -setup -sequence "size,vt_swap" -setup_margin 5
}

# LATE CAPTURE LEAVES
# Some capture registers meet setup by a few ps at the end of a path that sizing cannot
# shorten: run 30's u_commit.ready[1] read +2.5 ps in the flow and -2.1 ps at sign-off, at the
# end of 16 BUFx12f repeaters from slice 3's rdy_tag, and no resize on it gained anything.
# In the first patch, each clock leaf whose registers capture within 10 ps of setup, while
# the paths that they launch keep 40 ps, gets one delay buffer at its input; hold repair
# follows. Leaves of port registers keep their clock: run 31 delayed those of the in_addr
# and in_data registers, and sign-off read hold from iw_addr 11 to 19 ps short on 354 of
# them where the flow read it met.
if {$::eco_pass < $::env(ECO_PASSES)} {
    set late_leaves [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 10] {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} continue
        set inst [$block findInst [get_full_name [get_cells -of $pin]]]
        if {$inst eq "NULL" || ![is_flop $inst]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} { dict set late_leaves [[$iterm getInst] getName] $clock_net }
        }
    }
    set skewed 0
    dict for {leaf clock_net} $late_leaves {
        set port_leaf 0
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $port_flops [[$iterm getInst] getName]] >= 0} { set port_leaf 1 }
        }
        if {$port_leaf} continue
        set launch 1e6
        foreach iterm [$clock_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set path [lindex [find_timing_paths -from [get_cells [[$iterm getInst] getName]] -path_delay max -corner slow] 0]
            if {$path ne ""} { set launch [expr {min($launch, [get_property $path slack])}] }
        }
        if {$launch < 40} continue
        set inst [$block findInst $leaf]
        set input ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getMTerm] } }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $leaf/[$input getName]] \
            -buffer_name capture_clock_delay -net_name capture_clock_delay
        incr skewed
        puts "PATCH: clock leaf $leaf delayed, its registers launch with [format %.1f $launch] ps in hand"
    }
    puts "PATCH: $skewed late capture leaves delayed"
}
repair_timing -hold -hold_margin 8

# PORT HOLD AND HOLD CELLS
# Flat timing counts the port budgets from the mean clock arrival of all the block's
# registers, the slices' included, which run 27 put 41 ps later at the fast corner than the
# top's own mean, so that scan_out[33] met hold at the top by 33 ps and missed it flat by
# 8 ps. The mesh clock's outputs that miss hold with 45 ps more asked are repaired with it.
#
# The clock stage's hold repair padded the input paths of in_data with chains of up to ten
# buffers (290 ps at the slow corner) that the routed tree no longer needs: run 27's top met
# hold there by 61 ps at the fast corner and setup by 5 ps (runs, Top routing, run 27). The
# hold cells of every path within 100 ps of setup give back what hold can spare above 8 ps,
# under the outputs' larger ask; flat timing reads the inputs 77 ps later than the top does,
# and a target of 60 ps left 50 of them 7 ps short there (run 29). This comes last: a net joined by taking a cell out has no
# extracted wire until the next extraction, and hold repair read such nets as bare and
# padded them again (run 28).
set mesh_outputs [get_ports -filter "direction == output" {iw_* wu_* cl_* scan_out*}]
set_output_delay {*}$::mesh -min -45.0 $mesh_outputs
repair_timing -hold -hold_margin 0 -hold_missed_only
source [file join [file dirname [info script]] hold.tcl]
closing::trim_hold_cells 100 8
set_output_delay {*}$::mesh -min 0.0 $mesh_outputs
