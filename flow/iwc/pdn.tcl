source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc pdn floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the power across the die and M7 brings it down to the slices. The hub and
# the port strip have rails on M1 and M2 and light M5 straps, which reach M8 by stacked vias and
# leave M6 to the buses along the hub. The rail vias under an M5 strap close some M4 tracks, so
# the VDD and VSS straps stand half a pitch apart and no gcell column of the hub loses the
# tracks of both (trial route).
#
# Up to run 11 M9 stood 21.6 um apart for each supply, and sign-off read 6.8% (VDD) and 8.5%
# (VSS) of static drop against the top's 1.2%. M9 carries no signal and now stands at 5.4 um.
# The drop of run 11's layout with its grid laid again and solved as sign-off solves it, each
# bump's 16 um pad landing on the M9 straps under it, outside the rows that the floorplan now
# removes (runs, Top routing, supply grid trials):
#
#   M5 10.8, M8 and M9 21.6 um (run 11)     6.46% VDD, 6.46% VSS
#   M9 at 5.4 um                            5.68%, 6.12%
#   M9 at 5.4 and M8 at 10.8 um             1.61%, 3.61%
#   M5, M8 and M9 at 5.4 um                 0.82%, 0.59%
#
# The denser M5 and M8 grids did not route. With M5, M8 and M9 at 5.4 um the first route of the
# top left 7,800 shorts on M7, where the south pins' wires come down into the port strip between
# M5 to M8 stacks every 2.7 um. With M8 at 10.8 um, with full or two by two cut arrays from M5,
# the closing round's route kept 230 to 1,600 markers in the register bands at the hub's foot,
# where the same round on this grid routed clean (run 12).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays above M6 break the kit's cut spacing, so these get a cut pitch. A full
# array from an M5 strap to an M8 strap left pads 1.6 um tall on M6, over the rule's 640 nm
# (M6.W.2, 353 markers at run 12's sign-off); four rows of cuts keep them near 0.35 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {iwc_slice} -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow::report
flow::save
