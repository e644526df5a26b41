source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow::dir scan.tcl]
source [file join $flow::dir outline.tcl]
flow::open iwc_slice floorplan

# OUTLINE
# The core holds the standard cells with their scan flops, taps and SRAMs at 63% at the first
# placement; placement_growth is the area that port buffers and repair add to the netlist.
set target_utilization 0.63
set placement_growth 1.08
set tap_share 0.004

set summary [flow::cell_summary]
lassign [flow::master_size SDFHx1_ASAP7_75t_R] scan_width row_height
lassign [flow::master_size DFFHQNx1_ASAP7_75t_R] flop_width
set scan_growth [expr {[dict get $summary flops] * ($scan_width - $flop_width) * $row_height}]
set cell_area [expr {([dict get $summary cell_area] + $scan_growth) * $placement_growth}]
set core_area [expr {($cell_area + [dict get $summary macro_area]) / $target_utilization / (1 - $tap_share)}]
lassign [slice_outline $core_area] die_width die_height
puts "FLOORPLAN: cells [format %.0f [dict get $summary cell_area]] um2, with scan and growth [format %.0f $cell_area] um2,\
      SRAMs [format %.0f [dict get $summary macro_area]] um2, core [format %.0f $core_area] um2"
puts "FLOORPLAN: slice die $die_width x $die_height um"

set core_left $slice_margin
set core_bottom $slice_margin
set core_right [expr {$die_width - $slice_margin}]
set core_top [expr {$die_height - $slice_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
routing_layers

# DATA AND PARITY SRAMS
# The four data SRAMs stand along the north edge in byte order, each pair mirrored about a
# shared pin channel. A channel is 14 um wide, the narrowest in which rows still get taps.
# Word order comes from the write data port that reaches each SRAM first.
set pin_channel 14.04
set macro_halo 2.0
# SRAMs that abut break the M4 spacing rule between their obstructions.
set macro_gap 0.54
set x_step 0.054
set y_step 0.048

proc place_sram {inst x y orientation {anchor left}} {
    global x_step y_step
    set x [expr {($anchor eq "left" ? ceil($x / $x_step - 1e-6) : floor($x / $x_step + 1e-6)) * $x_step}]
    set y [expr {floor($y / $y_step + 1e-6) * $y_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set words {}
foreach inst [flow::insts_of fakeram_256x128] {
    set port [flow::nearest_port [$inst findITerm "wd_in\[0\]"] wr_data*]
    lappend words [list [expr {[flow::bit_index $port] / 128}] $inst]
    puts "FLOORPLAN: [$inst getName] holds bytes from $port on"
}
set words [lmap entry [lsort -integer -index 0 $words] { lindex $entry 1 }]
lassign [flow::master_size fakeram_256x128] data_width data_height
set data_y [expr {$core_top - $data_height}]
set pair_width [expr {2 * $data_width + $pin_channel}]
set word_x [list $core_left [expr {$core_left + $data_width + $pin_channel}] \
    [expr {$core_right - $pair_width}] [expr {$core_right - $data_width}]]
foreach inst $words x $word_x orientation {MY R0 MY R0} anchor {left left right right} {
    place_sram $inst $x $data_y $orientation $anchor
}

# The parity SRAM sits at the north edge between the byte halves, against the back of the
# second data SRAM, with its pins towards the control logic in the middle.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set middle_left [expr {[[[lindex $words 1] getBBox] xMax] / double($unit)}]
set middle_right [expr {[[[lindex $words 2] getBBox] xMin] / double($unit)}]
set parity [lindex [flow::insts_of fakeram_256x64] 0]
lassign [flow::master_size fakeram_256x64] parity_width parity_height
place_sram $parity [expr {$middle_left + $macro_gap}] [expr {$core_top - $parity_height}] MY

# TAG SRAMS
# Two columns of four against the backs of the middle data SRAMs, below the parity SRAM,
# face each other across the match and decision logic.
set tags [flow::insts_of fakeram_32x46]
lassign [flow::master_size fakeram_32x46] tag_width tag_height
set tag_top [expr {$core_top - $parity_height - $macro_halo}]
set column_top [list $tag_top $tag_top]
set way 0
foreach inst $tags {
    set column [expr {$way / 4}]
    set y [expr {[lindex $column_top $column] - $tag_height - ($way % 4 ? $macro_gap : 0)}]
    if {$column == 0} {
        place_sram $inst [expr {$middle_left + $macro_gap}] $y MY
    } else {
        place_sram $inst [expr {$middle_right - $tag_width - $macro_gap}] $y R0 right
    }
    lset column_top $column [expr {[[$inst getBBox] yMin] / double($unit)}]
    incr way
}

# PINS
# All signal pins face the hub on the south edge. Bytes run west to east, each with its write
# data, byte enable, push data and push enable, as at the top's south edge; the control pins,
# clock, reset and scan sit between bytes 31 and 32.
set byte_groups {}
for {set byte 0} {$byte < 64} {incr byte} {
    lappend byte_groups [concat [flow::bus_bits wr_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] \
        [list "wr_be\[$byte\]"] [flow::bus_bits push_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] \
        [list "push_be\[$byte\]"]]
}
set control_inputs [flow::ports wr_valid wr_line* wr_class* wr_tag* cfg_* push_go push_tag* clm_credit gnt_* rcl_*]
set test [flow::ports clk rst_n scan_en scan_in* scan_out*]
set control_outputs [flow::ports wr_slot rdy_* wd_* push_valid push_line* push_class* push_poison clm_valid clm_line* \
    clm_entry* ack_* parity_error init_done]
set control [concat $control_inputs $test $control_outputs]
set groups [concat [lrange $byte_groups 0 31] [list $control] [lrange $byte_groups 32 63]]
set placed [llength [concat {*}$groups]]
if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "FLOORPLAN: $placed of [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports have a place on the south edge"
}
flow::pin_groups bottom [expr {$core_left + 1.0}] [expr {$core_right - 1.0}] $groups
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
scan::swap $scan_exclude

flow::report
flow::save
