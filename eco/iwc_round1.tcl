# Setup is repaired with sizes, thresholds and buffers, and the logic kept as it stands, so
# that the equivalence check and the frozen logic pair every cell. Hold repair also pads the
# ends that meet hold narrowly, since the base top's sign-off read hold 2 ps under the flow on
# such ends (closing/top_patch.tcl). On the trial top that took 739 of the round's 1,435 cells
# (1.20 GHz revision, Top round).
# The router's own settings for a round (the hook eco_round): the logic kept, no register
# copies, and a higher price for period against area.
set ::eco_hold_options {}
flow::hook eco_round
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0
