# The last round asks 10 ps, twice the others' margin, so that the routing of its own few
# changes leaves no miss behind.
# The router's own settings for a round (the hook eco_round): the logic kept, no register
# copies, and a higher price for period against area.
set ::eco_hold_options {}
flow::hook eco_round
repair_timing -setup -setup_margin 10 -sequence "size,vt_swap"
repair_timing -hold -hold_margin 0 {*}$::eco_hold_options
