# The last round asks 10 ps, twice the others' margin, so that the routing of its own few
# changes leaves no miss behind.
set_opt_config -keep_logic 1 -copy_registers off -area_per_period 20
repair_timing -setup -setup_margin 10 -sequence "size,vt_swap"
repair_timing -hold -hold_margin 0 -hold_missed_only
