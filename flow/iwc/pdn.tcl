source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc pdn floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the power across the die, and in the hub and the port strip M5 straps bring
# it down to the rails. The M5 straps stand 5.4 um apart for each supply and meet the M8 straps
# every 10.8 um by stacked vias. The stacks and the rail vias under each strap close M4 and M6
# tracks, so the VDD and VSS straps stand half a pitch apart and no gcell column of the hub loses
# the tracks of both. Outside the slices M7 carries no strap and is left to the buses that cross
# the slice rows and the hub.
#
# The drop of run 17's layout with this grid laid again and solved as sign-off solves it, each
# bump's 16 um pad landing on the M9 straps under it and each slice pin cut into pieces under the
# M7 straps (runs, Top routing, run 21):
#
#   run 17: M5 10.8, M7 10.8, M8 21.6, M9 5.4 um     5.66% VDD, 6.26% VSS
#   slice straps and hub M5 at 5.4, M8 at 10.8 um    1.14%, 1.12%
#
# Wider or denser M5 and M8 in the hub did not route (run 12) or missed setup (run 18).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays above M6 break the kit's cut spacing, so these get a cut pitch. A full
# array from an M5 strap to an M8 strap left pads 1.6 um tall on M6, over the rule's 640 nm
# (M6.W.2, 353 markers at run 12's sign-off); four rows of cuts keep them near 0.35 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice's M6 supply pins are cut into pieces 5.4 um long, and an M7 strap of the pin's net
# stands over the middle of each piece, VSS from 4.496 um and VDD from 5.328 um off the slice's
# west edge. The analysis draws a slice's current from the middle of each piece, so it enters
# the top's grid where the slice's own grid draws it. M8 straps at 5.4 um take it across to M9.
set slice_strap_offset 4.496
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {iwc_slice} -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.288 -pitch 5.4 -offset $slice_strap_offset
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PIN PIECES
# Every slice pin piece must have an M7 strap of its net within 1.1 um of its middle, or the
# slice's current would again enter along the pin.
set block [ord::get_db_block]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
}
set far {}
set pieces 0
foreach inst [flow::insts_of iwc_slice] {
    foreach iterm [$inst getITerms] {
        set net [[$iterm getMTerm] getName]
        if {$net ni {VDD VSS}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer shape
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set best 1e9
            foreach strap $straps {
                lassign $strap strap_net strap_x low high
                if {$strap_net eq $net && $y >= $low && $y <= $high} {
                    set best [expr {min($best, abs($strap_x - $x))}]
                }
            }
            incr pieces
            if {$best > [flow::dbu 1.1]} { lappend far "[$inst getName]/$net at [expr {$x / 1000.0}]" }
        }
    }
}
puts "PDN: $pieces slice pin pieces, [llength $far] without a strap over their middle"
if {[llength $far]} { error "PDN: slice pin pieces without a strap: [lrange $far 0 9]" }

flow::report
flow::save
