# The last setup, hold and slew misses of the routed design are repaired on its extracted
# parasitics with a small margin, so that few cells change. Slew keeps a tenth of its limit in
# hand: without it sign-off read ten slice pins at 0.328 ns against 0.32.
foreach corner {slow fast} { read_spef -corner $corner $flow::out/final.spef }
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10
