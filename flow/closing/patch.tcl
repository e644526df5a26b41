# The last pass mends what the closing round left with as few changes as it can. Setup is
# repaired by threshold swaps alone, which keep each cell's footprint, so that no wire moves;
# hold and slew misses get buffers, whose few nets are routed again in place. The slice's
# timer already holds what switching neighbours take from hold, so a margin there is paid
# twice: a margin of 10 ps added 749 hold buffers and took its flow setup slack from 0 to
# -3 ps.
foreach corner {slow fast} { read_spef -corner $corner $::eco_spef }
repair_timing -setup -sequence vt_swap -setup_margin 5
repair_timing -hold -hold_margin [flow::setting PATCH_HOLD_MARGIN 0]

# TEST CONTROLS
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
