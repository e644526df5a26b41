# Setup is repaired with sizes, thresholds and buffers, and the logic kept as it stands, so
# that the equivalence check and the frozen logic pair every cell. Hold is repaired only where
# it fails: the flow extracts as sign-off does, and the base's sign-off passed its hold. The
# repair's own padding of the ends that meet hold narrowly put 809 hold buffers on the iw_data
# inputs of top run 34 and left them 35 ps short of setup in flat timing, which counts their
# budget from the mean of all the block's registers.
# The router's own settings for a round (the hook eco_round): the logic kept, no register
# copies, and a higher price for period against area.
set ::eco_hold_options {}
flow::hook eco_round
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0 {*}$::eco_hold_options
