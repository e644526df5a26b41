# The router's settings for the 1.20 GHz revision's rounds (eco/LEVEL_roundN.tcl), on top of
# those of every stage (pnr_hook.tcl); eco/rev120.mk names this file as the rounds' hook.
source [file join [file dirname [info script]] pnr_hook.tcl]

# The logic is kept as it stands and no register is copied, so that the equivalence check and
# the frozen logic pair every cell, and period is priced higher against area (20% of area for
# 1% of period). Hold is repaired only where it fails: laypnr's own padding of narrow ends
# took 126 cells of the slice's first round, and 809 hold buffers of the top's on base run 34,
# on the iw_data inputs, where they left flat timing 35 ps short of setup.
proc pnr_hook::eco_round {level stage} {
    set_opt_config -keep_logic 1 -copy_registers off -area_per_period 20
    set ::eco_hold_options {-hold_missed_only}
}
