source [file join [file dirname [info script]] .. common.tcl]
flow::open iwc_slice pdn floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the slice's supply pins, which
# the top reaches from M7. The M6 straps are twice the minimum width and the M5 straps stand
# at half the first pitch, for the slice's share of the drop (0.8%); the cells beside the
# tag SRAMs, far from the core's M5 straps, had dropped 1.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# The core's M5 straps stop at the SRAMs, so each SRAM gets straps of its own across its M4
# supply pins, tied up to the M6 straps. Without them the tag SRAMs, fed only at their
# edges, showed the slice's worst drop (about 3%).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x.*} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TAG SRAMS
# The tag straps are 0.216 um wide, so that the kit's bar via (M5_M4widePWR0p864) lands on each
# M4 rail. The two single cuts under a 0.12 um strap held two thirds of the tag SRAMs' drop,
# because each tag SRAM draws its current through the few rails beside its one M6 strap.
# The 2.592 um pitch keeps all three pairs 0.19 um inside the SRAM, clear of its pin edge.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells {fakeram_32x46} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tag -layer M5 -width 0.216 -spacing 0.072 -pitch 2.592 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

pdngen

# M4 EDGES
# The bar vias between the tag straps and the SRAMs' M4 rails take the rails' full 96 nm in
# their M4 enclosure, and the deck bars M4 shapes whose height is an even multiple of the
# minimum width (M4.W.3). The SRAM model brings no M4 of its own to the layout, so each
# enclosure stood alone, and the top's sign-off of run 14 read 887 such markers. Where a via's
# M4 height is such a multiple, the enclosure above and below the cuts is cut by 6 nm (96 to
# 84 nm), the height that pdngen itself gives where a strap covers a rail in part.
set trimmed 0
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} continue
    set rows [$params getNumCutRows]
    set enclosure [$params getYBottomEnclosure]
    set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * $enclosure}]
    if {$height % 48 == 0 && $enclosure >= 6} {
        $params setYBottomEnclosure [expr {$enclosure - 6}]
        $via setViaParams $params
        incr trimmed
    }
}
puts "PDN: $trimmed via definitions with M4 shapes cut to a legal height"

# PIN PIECES
# The top's M7 straps cross each M6 pin every 5.4 um, VSS from 4.496 um and VDD from 5.328 um
# off the west edge. Each pin is cut into pieces centred under those straps, because the top's
# drop analysis draws a hardened block's current from the middle of each pin shape. With one
# shape a stripe that point sat on the slice's centre line, up to 4.3 um of 0.576 um pin from
# the nearest strap, which alone cost the top 23 mV (runs, Top routing, run 18).
set strap_pitch 5.4
set first_strap {VSS 4.496 VDD 5.328}
set pieces 0
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    set stripes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend stripes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    set pitch [flow::dbu $strap_pitch]
    set first [flow::dbu [dict get $first_strap $net]]
    foreach stripe $stripes {
        lassign $stripe layer x0 y0 x1 y1
        set edges [list $x0]
        for {set centre $first} {$centre + $pitch <= $x1} {incr centre $pitch} {
            set edge [expr {$centre + $pitch / 2}]
            if {$edge > $x0 && $edge < $x1} { lappend edges $edge }
        }
        lappend edges $x1
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $left $y0 $right $y1
            $bpin setPlacementStatus FIRM
            incr pieces
        }
    }
}
puts "PDN: supply pins cut into $pieces pieces"
check_power_grid -net VDD
check_power_grid -net VSS

flow::report
flow::save
