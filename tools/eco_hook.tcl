# The router's settings for the 1.20 GHz revision's rounds (eco/LEVEL_roundN.tcl), on top of
# those of every stage (pnr_hook.tcl); eco/rev120.mk names this file as the rounds' hook.
source [file join [file dirname [info script]] pnr_hook.tcl]

# The logic is kept as it stands and no register is copied, so that the equivalence check and
# the frozen logic pair every cell, and period is priced higher against area (20% of area for
# 1% of period). In the slice, hold is repaired only where it fails: the repair's own padding
# of narrow ends took 126 cells of the slice's first round.
proc pnr_hook::eco_round {level stage} {
    set_opt_config -keep_logic 1 -copy_registers off -area_per_period 20
    if {$level eq "iwc_slice"} { set ::eco_hold_options {-hold_missed_only} }
}
