source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow::dir scan.tcl]
source [file join $flow::dir outline.tcl]
flow::open iwc floorplan

# OUTLINE
# Four slices and three channels across, two slices, the hub and the port strip up; the north
# margin takes what snapping leaves over.
lassign [flow::master_size iwc_slice] slice_width slice_height
lassign [top_outline $slice_width $slice_height] die_width die_height
set south_row $port_strip
set hub_bottom [expr {$south_row + $slice_height}]
set north_row [expr {$hub_bottom + $hub_height}]
set north_margin [expr {$die_height - $north_row - $slice_height}]
puts "FLOORPLAN: die $die_width x $die_height um, slice $slice_width x $slice_height um,\
      hub $hub_height um, north margin [format %.3f $north_margin] um"
if {$north_margin < 2.0} { error "FLOORPLAN: the slices and the hub do not fit the die" }

set core_margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
routing_layers

# SLICES
# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east, so that the push
# mux merges the two slices of one column first. The south row is flipped about the x axis and
# every pin edge faces the hub.
set slices [flow::insts_of iwc_slice]
foreach inst $slices {
    set index [regsub -all {\D} [$inst getName] ""]
    set column [expr {$index % 4}]
    set x [expr {$side_margin + $column * ($slice_width + $slice_channel)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# The channels between slices and the margins beside them stay plain: the buses cross the rows
# on M7, and nothing is placed there. Rows in the two slice bands are removed, so that neither
# taps nor cells can land in a channel. The bands take in the slices' halos too: rows that only
# touched a halo were cut to short pieces in the channels and margins, whose cells hung on one
# M5 stub and a single rail, and sign-off read the top's worst drop there (run 11: 59.6 mV at
# the mouth of the channel between slices 6 and 7).
set macro_halo 2.0
set row_height 0.27
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach row [[ord::get_db_block] getRows] {
    set y [expr {double([lindex [$row getOrigin] 1]) / $unit}]
    foreach row_bottom [list $south_row $north_row] {
        if {$y + $row_height > $row_bottom - $macro_halo + 0.001 && $y < $row_bottom + $slice_height + $macro_halo - 0.001} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# SOUTH EDGE PINS
# The mesh stop's order: bytes west to east, each with its inbound data and enable and its
# write-update data and enable, and the control group between bytes 31 and 32.
set byte_groups {}
for {set byte 0} {$byte < 64} {incr byte} {
    lappend byte_groups [concat [flow::bus_bits iw_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] \
        [list "iw_be\[$byte\]"] [flow::bus_bits wu_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] \
        [list "wu_be\[$byte\]"]]
}
set control [flow::ports iw_valid iw_stream* iw_addr* iw_credit wu_valid wu_class* wu_poison wu_line* wu_credit \
    cl_req_valid cl_req_id* cl_req_line* cl_req_credit cl_gnt_valid cl_gnt_id* cl_rcl_valid cl_rcl_id* cl_rcl_line* \
    cl_rcl_ack cl_rcl_ack_id*]
set south [concat [lrange $byte_groups 0 31] [list $control] [lrange $byte_groups 32 63]]
flow::pin_groups bottom $side_margin [expr {$die_width - $side_margin}] $south

# WEST EDGE PINS
# South to north: the south row's slice chains, the mesh and ring chains with the clocks,
# resets and ring ports beside the hub, and the north row's slice chains.
proc chain_pairs {low high} {
    set pins {}
    for {set chain $low} {$chain <= $high} {incr chain} { lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
    return $pins
}
set hub_pins [concat [chain_pairs 32 39] [flow::ports test_mode scan_en rst_n clk ring_clk ring_rst_n ring_node_id* \
    ring_in_valid ring_in_data* ring_out_valid ring_out_data*]]
flow::pin_groups left [expr {$south_row + 2.0}] [expr {$hub_bottom - 2.0}] [list [chain_pairs 16 31]]
flow::pin_groups left [expr {$hub_bottom + 2.0}] [expr {$north_row - 2.0}] [list $hub_pins]
flow::pin_groups left [expr {$north_row + 2.0}] [expr {$north_row + $slice_height - 2.0}] [list [chain_pairs 0 15]]

set placed [llength [concat {*}$south [chain_pairs 0 31] $hub_pins]]
if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "FLOORPLAN: $placed of [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports have a place"
}
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
scan::swap $scan_exclude

flow::report
flow::save
