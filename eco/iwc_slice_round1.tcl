# Setup is repaired with sizes, thresholds and buffers, and the logic kept as it stands, so
# that the equivalence check and the frozen logic pair every cell. Hold is repaired only where
# it fails: the base's sign-off passed its hold, and the repair's own padding of narrow ends
# took 126 cells of the slice's first round.
# The router's own settings for a round (the hook eco_round): the logic kept, no register
# copies, and a higher price for period against area.
set ::eco_hold_options {}
flow::hook eco_round
repair_timing -setup -setup_margin 5

# The slice's write paths into the SRAMs and its input queue carry hold cells that repair
# keeps (runs, 1.20 GHz revision). They are resized with 2 ps of hold left at each.
closing::trim_hold_cells 0 2.0
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0 {*}$::eco_hold_options
