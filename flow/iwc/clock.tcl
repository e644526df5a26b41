source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
flow::open iwc clock place

# TREE
# The slices are sinks with the clock latency of their timing views, against which the tree
# balances the top's own registers.
set max_skew 10
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew $max_skew -sink_clustering_enable

# SCAN ORDER
scan::restitch $scan_chains

# REPAIR
flow::free_delay_cells
set hold_margin 5
flow::after_tree $hold_margin

flow::report
flow::save
