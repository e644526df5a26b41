source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
flow::open iwc clock place

# TREE
# The slices are sinks with the clock latency of their timing views, against which the tree
# balances the top's own registers. No skew on purpose: with a 10 ps bound the builder kept
# back 92 ps for skew that it could not then spend and padded every branch to it, which put
# the registers at about 988 ps and left 6,204 hold buffers (run 22's placement, against
# 747 ps and 2,290 buffers with none); repair then also keeps the tree as built.
set max_skew 0
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew $max_skew -sink_clustering_enable

# SLICE CLOCK PINS
# A slice launches its push data from registers at the early end of its view's insertion
# delay (204 ps against 283 at the slow corner), so on the balanced tree the capture
# registers missed hold by up to 31.5 ps at the fast corner, and hold repair put 5,625
# buffers in front of them (runs, Top clock tree). Each slice's clock pin is delayed instead,
# by two buffers beside it, about 75 ps at the slow corner and 50 at the fast one. The slice
# inputs had 72 ps of hold slack at the fast corner, and keep 31.
set slice_delay 2
foreach slice [flow::insts_of iwc_slice] {
    for {set step 0} {$step < $slice_delay} {incr step} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$slice getName]/clk] \
            -buffer_name clock_slice_delay -net_name clock_slice_delay
    }
}
detailed_placement

# SCAN ORDER
scan::restitch $scan_chains

# REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read again. The
# delay cells are free for hold repair alone: setup and slew repair had put them on the long
# hub paths as plain buffers, at about 100 ps each.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
flow::free_delay_cells
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design
repair_timing -setup

# SCAN ENABLE
# The functional constraints hold scan_en at 0, which hides its tree from slew repair; after
# hold repair its nets reached 2.6 ns at 237 scan flops. It is repaired with the case lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement

flow::report
flow::save
