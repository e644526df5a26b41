# The last setup, hold and slew misses of the routed design are repaired on its extracted
# parasitics with a small margin, so that few cells change.
foreach corner {slow fast} { read_spef -corner $corner $flow::out/final.spef }
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_design
