# The misses that routing left are repaired by sizes and threshold swaps alone.
set_opt_config -keep_logic 1 -copy_registers off -area_per_period 20
repair_timing -setup -setup_margin 5 -sequence "size,vt_swap"
repair_timing -hold -hold_margin 0 -hold_missed_only
