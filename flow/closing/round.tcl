# The last setup, hold and slew misses of the routed design are repaired on its extracted
# parasitics ($::eco_spef) with a small margin, so that few cells change.
#
# Slew and length repair comes first. Run after setup repair, as it was up to run 11, it put
# chains of the smallest buffers on the long hub nets that setup repair had just sized: the
# top's worst paths then ran through a dozen BUFx2 and BUFx3 repeaters of 50 to 100 ps each,
# and its setup slack after the round fell from -0.021 ns in the repair to -0.298 ns routed.
# In this order the same top reached -0.107 ns routed (runs, Top routing, run 12 trials).
foreach corner {slow fast} { read_spef -corner $corner $::eco_spef }
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 5

# SCAN ENABLE
# The functional constraints hold the test controls at 0, which hides their trees from slew
# repair: sign-off read ten of the slice's scan enable buffers at 0.328 ns against 0.32, where
# the flow's timer saw 0.070 ns. They are repaired with the case lifted, and with half of each
# limit in hand: at the top some of these nets came out of routing with three to four times
# their estimated wire (a BUFx2 at 54 fF and 0.475 ns, run 12 trials).
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 50 -cap_margin 50
set_case_analysis 0 $test_controls
