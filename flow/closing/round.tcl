# The last setup, hold and slew misses of the routed design are repaired on its extracted
# parasitics with a small margin, so that few cells change.
foreach corner {slow fast} { read_spef -corner $corner $flow::out/final.spef }
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_design

# SCAN ENABLE
# The functional constraints hold the test controls at 0, which hides their trees from slew
# repair: sign-off read ten of the slice's scan enable buffers at 0.328 ns against 0.32, where
# the flow's timer saw 0.070 ns. They are repaired with the case lifted.
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
