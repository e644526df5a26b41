source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow::dir scan.tcl]
source [file join $flow::dir outline.tcl]
flow::open iwc place pdn

# HUB REGISTERS
# The registers of the wide paths are placed in bands along the hub before global placement,
# each at the x of the pins that it serves, and are fixed until global placement has put the
# logic between them. From south to north: the capture registers of the south slices at their
# push pins, the ingress FIFO in byte lanes above the inbound pins, the write-update registers
# above their output pins, the dispatch copies in the middle, and the capture registers of the
# north slices at their push pins.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [flow::master_size iwc_slice] slice_width slice_height
set hub_bottom [expr {$port_strip + $slice_height}]
set north_row [expr {$hub_bottom + $hub_height}]
set row_height 0.27
set fixed {}

set taps [dict create]
foreach inst [flow::insts_of TAPCELL*] {
    lassign [$inst getLocation] x y
    dict lappend taps $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

proc pin_x {names} {
    set block [ord::get_db_block]
    set sum 0.0
    foreach name $names {
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    expr {$sum / [llength $names] / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Rows of a band, from its bottom edge up.
proc band_rows {bottom count} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set y [expr {[lindex [$row getOrigin] 1] / double($unit)}]
        if {$y >= $bottom - 0.01} { lappend rows [list $y $row] }
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    if {[llength $rows] < $count} { error "PLACE: no room for $count rows from y $bottom" }
    lmap entry $rows { lindex $entry 1 }
}

# Each register goes into the band at its target x, in turn over the band's rows in order of
# x, and moves east past its row's last register and past taps.
proc fix_in_band {targets rows {pitch 0}} {
    global taps fixed unit
    set row_end [lrepeat [llength $rows] 0]
    set index 0
    foreach target [lsort -real -index 1 $targets] {
        lassign $target inst x
        set slot [expr {$index % [llength $rows]}]
        set row [lindex $rows $slot]
        set width [[$inst getMaster] getWidth]
        set x_dbu [expr {max(int(ceil($x * $unit / 54.0)) * 54, [lindex $row_end $slot])}]
        set y_dbu [lindex [$row getOrigin] 1]
        if {[dict exists $taps $y_dbu]} {
            foreach tap [dict get $taps $y_dbu] {
                lassign $tap tap_left tap_right
                if {$x_dbu < $tap_right && $x_dbu + $width > $tap_left} { set x_dbu $tap_right }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus FIRM
        lappend fixed $inst
        lset row_end $slot [expr {$x_dbu + $width + round($pitch * $unit)}]
        incr index
    }
}

# CAPTURE REGISTERS
set south_targets {}
set north_targets {}
foreach inst [$block getInsts] {
    if {![regexp {^u_egress\.capture\\?\[(\d)\\?\]\.captured} [$inst getName] -> source]} continue
    set x ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "iwc_slice"} { set x [iterm_x $iterm] }
    }
    if {$x eq ""} { error "PLACE: [$inst getName] is not fed by a slice pin" }
    if {$source < 4} { lappend north_targets [list $inst $x] } else { lappend south_targets [list $inst $x] }
}
fix_in_band $south_targets [band_rows [expr {$hub_bottom + 1.08}] 8]
# The rows within the slices' halo are gone (floorplan), so the north band ends 2.16 um
# below the north row.
fix_in_band $north_targets [band_rows [expr {$north_row - 2.16 - 8 * $row_height}] 8]

# INGRESS FIFO
# Each byte's FIFO bits, with its enable, form a block above the byte's pins; the line, class,
# tag and slice bits sit above the control pins. A bit then runs straight up from its port
# register and crosses the hub's middle cut only once, to the far dispatch copy.
set lane_pitch [expr {[pin_x {iw_data[504]}] - [pin_x {iw_data[496]}]}]
set lanes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_ingress\.fifo\\?\[(\d+)\\?\]\.entry\\?\[(\d+)\\?\]} [$inst getName] -> entry bit]} continue
    set lane [expr {$bit < 512 ? $bit / 8 : ($bit < 576 ? $bit - 512 : "control")}]
    dict lappend lanes $lane [list $entry $bit $inst]
}
if {[dict size $lanes] != 65} { error "PLACE: [dict size $lanes] FIFO lanes found, 65 expected" }
set fifo_rows [band_rows [expr {$hub_bottom + 4.32}] 30]
lassign [flow::master_size SDFHx1_ASAP7_75t_R] flop_width
set lane_fill 0.6
dict for {lane flops} $lanes {
    if {$lane eq "control"} {
        set center [pin_x [flow::ports iw_addr*]]
        set width [expr {8 * $lane_pitch}]
    } else {
        set center [pin_x [flow::bus_bits iw_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
        set width [expr {$lane_pitch - 1.0}]
    }
    set per_row [expr {max(1, int($width * $lane_fill / $flop_width))}]
    set lane_rows [expr {([llength $flops] + $per_row - 1) / $per_row}]
    if {$lane_rows > [llength $fifo_rows]} { error "PLACE: FIFO lane $lane does not fit the band" }
    set targets {}
    set index 0
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $flops]] {
        set column [expr {$index / $lane_rows}]
        lappend targets [list [lindex $entry 2] [expr {$center - $width / 2.0 + $column * $width / $per_row}]]
        incr index
    }
    fix_in_band $targets [lrange $fifo_rows 0 [expr {$lane_rows - 1}]]
}

# WRITE-UPDATE REGISTERS
set targets {}
foreach inst [$block getInsts] {
    if {![regexp {^u_egress\.(wu_data|wu_be)\\?\[(\d+)\\?\]} [$inst getName] -> bus bit]} continue
    lappend targets [list $inst [pin_x [list "$bus\[$bit\]"]]]
}
fix_in_band $targets [band_rows [expr {$hub_bottom + 14.04}] 8]

# DISPATCH COPIES
# The west copy feeds the slices of columns 0 and 1, the east copy those of columns 2 and 3.
# Each bit sits half a slice pitch east of its pin on the column's slice, so that its four
# pins lie at most about 90 um away.
set slice_pitch [expr {$slice_width + $slice_channel}]
set west {}
set east {}
foreach inst [$block getInsts] {
    if {![regexp {^u_ingress\.(wr_[a-z]+?)(_east)?\\?\[(\d+)\\?\]} [$inst getName] -> bus copy bit]} continue
    if {$bus eq "wr_valid"} continue
    set slice [$block findInst [expr {$copy eq "" ? "u_slice0" : "u_slice2"}]]
    set pin [$slice findITerm "$bus\[$bit\]"]
    if {$pin eq "NULL"} { error "PLACE: no slice pin $bus\[$bit\] for [$inst getName]" }
    lappend [expr {$copy eq "" ? "west" : "east"}] [list $inst [expr {[iterm_x $pin] + $slice_pitch / 2.0}]]
}
set middle [expr {$hub_bottom + $hub_height / 2.0 - 4 * $row_height}]
fix_in_band [concat $west $east] [band_rows $middle 8]
puts "PLACE: [llength $fixed] hub registers placed in bands"

# GLOBAL PLACEMENT
# CHANNEL MOUTH
# The control pins come up the middle channel on M7 and turn into the hub above it, beside the
# slices' corner pins. The router left over 400 markers there with the port registers packed
# at the mouth (route run 5), so global placement holds cells to a low density over it. The
# blockage is taken away before legalization, which would count the end caps under it.
set mouth_west [expr {[lindex [[$block findInst u_slice5] getLocation] 0] / double($unit) + $slice_width - 10.0}]
set mouth_east [expr {[lindex [[$block findInst u_slice6] getLocation] 0] / double($unit) + 10.0}]
set mouth [create_blockage -region [list $mouth_west $hub_bottom $mouth_east [expr {$hub_bottom + 14.0}]] -max_density 40]

# HUB MIDDLE
# East of the mouth, the south half of the hub held the hub's horizontal overflow (runs 21
# and 23: 1,800 to 3,700 gcell edges over, and 1,392 markers left by the router in run 23),
# where the control logic from the middle channel meets the byte lanes. Cells there are held
# to half density.
set middle_east [expr {$mouth_east + 150.0}]
set crowd [create_blockage -region [list [expr {$mouth_west - 30.0}] $hub_bottom $middle_east [expr {$hub_bottom + 35.0}]] -max_density 50]

place_cells
odb::dbBlockage_destroy $mouth
odb::dbBlockage_destroy $crowd
foreach inst $fixed { $inst setPlacementStatus PLACED }

# SCAN CHAINS
scan::stitch $scan_chains

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs

# The slices' scan outputs leave through the scan enable's AND gates, whose outputs are
# constant under the functional case, so buffer_ports passes them by; they get a buffer here.
# Every output buffer is then kept, since repair after the tree had taken some out.
foreach port [all_outputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buffer
        }
    }
}
foreach port [all_outputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    }
}

# The scan inputs of slices 1 to 7 meet the scan enable's AND gates, and buffer_ports left
# those of slice 1 without a buffer (sign-off of run 11: scan_in[4] to scan_in[7]). Every
# input but the clocks that still meets a cell other than a buffer gets one here.
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk ring_clk}} continue
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set bare 0
    foreach iterm $loads {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
            -buffer_name port_buffer
    }
}

estimate_parasitics -placement
repair_design
detailed_placement
# Wire-length improvement runs before timing repair: run at the end, it moved a repeater of
# the recall broadcast rcl_line[7] from the hub into the port strip and left that path
# 163 ps late after a repair that had met the clock (top placement at commit 69609be).
improve_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
flow::report
flow::save
