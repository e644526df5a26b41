# Setup is repaired with sizes, thresholds and buffers, and the logic kept as it stands, so
# that the equivalence check and the frozen logic pair every cell. Hold is repaired only where
# it fails: the base's sign-off passed its hold, and the repair's own padding of narrow ends
# took 126 cells of the slice's first round.
set_opt_config -keep_logic 1 -copy_registers off -area_per_period 20
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0 -hold_missed_only
