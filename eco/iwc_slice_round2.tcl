# The misses that routing left are repaired by sizes and threshold swaps alone.
# The router's own settings for a round (the hook eco_round): the logic kept, no register
# copies, and a higher price for period against area.
set ::eco_hold_options {}
flow::hook eco_round
repair_timing -setup -setup_margin 5 -sequence "size,vt_swap"
repair_timing -hold -hold_margin 0 {*}$::eco_hold_options
