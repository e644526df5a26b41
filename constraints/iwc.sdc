source /opt/signoff/sdc.tcl

# MODE AND PERIOD
proc sdc_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [sdc_setting SIGNOFF_MODE func]
set mesh_period [sdc_setting MESH_PERIOD_PS 869.5]
set ring_period 10000.0

if {$mode eq "shift"} {
    set clk_period 10000.0
    set clk_setup_uncertainty 300.0
} else {
    set clk_period $mesh_period
    # Setup uncertainty is 3% of the period, rounded up to the next 0.1 ps.
    set clk_setup_uncertainty [expr {ceil($clk_period * 0.3) / 10.0}]
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The slices hold the SRAMs. Their typical-only views get twice the derate
# where the slices are timed flat under this file.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*" *]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# TEST MODE
if {$mode eq "shift"} {
    # Shift mode holds the scan enable high and leaves test_mode free.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds both test controls low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [get_ports ring_out_*]
set_load 5.0 [get_ports -filter "direction == output" {iw_* wu_* cl_* scan_out*}]

set mesh [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# INBOUND WRITE LINK
set iw_inputs [get_ports -filter "direction == input" iw_*]
set_input_delay {*}$mesh -max [expr {0.45 * $clk_period}] $iw_inputs
set_input_delay {*}$mesh -min 0.0 $iw_inputs
set_output_delay {*}$mesh -max [expr {0.40 * $clk_period}] [get_ports iw_credit]
set_output_delay {*}$mesh -min 0.0 [get_ports iw_credit]

# WRITE-UPDATE LINK
set_input_delay {*}$mesh -max [expr {0.40 * $clk_period}] [get_ports wu_credit]
set_input_delay {*}$mesh -min 0.0 [get_ports wu_credit]
set wu_outputs [get_ports -filter "direction == output" wu_*]
set_output_delay {*}$mesh -max [expr {0.40 * $clk_period}] $wu_outputs
set_output_delay {*}$mesh -min 0.0 $wu_outputs

# CLAIM LINK
set cl_inputs [get_ports -filter "direction == input" cl_*]
set_input_delay {*}$mesh -max [expr {0.40 * $clk_period}] $cl_inputs
set_input_delay {*}$mesh -min 0.0 $cl_inputs
set cl_outputs [get_ports -filter "direction == output" cl_*]
set_output_delay {*}$mesh -max [expr {0.40 * $clk_period}] $cl_outputs
set_output_delay {*}$mesh -min 0.0 $cl_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_node_id}]
set_input_delay {*}$ring -max 4000.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 4000.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# SCAN
# The last chain is the ring chain and shifts on ring_clk. The slices' and the
# mesh chains shift on clk.
set ring_chain 39
set mesh_test [get_ports {scan_en test_mode}]
set mesh_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend mesh_test [get_ports "scan_in\[$chain\]"]
    lappend mesh_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]

set_input_delay {*}$mesh -max [expr {0.40 * $clk_period}] $mesh_test
set_input_delay {*}$mesh -min 0.0 $mesh_test
set_output_delay {*}$mesh -max [expr {0.40 * $clk_period}] $mesh_scan_out
set_output_delay {*}$mesh -min 0.0 $mesh_scan_out
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring -min 0.0 $ring_scan_in
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring -min 0.0 $ring_scan_out

# RESETS
# Both resets are asserted asynchronously and reach only their synchronizers
# (and, in test mode, the reset muxes), so they are bounded to one period of
# their own clock and have no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING CROSSINGS
# The register image and the status cross in toggle handshakes with two-flop
# synchronizers. The held words and the toggles must settle within one period
# of the faster clock, ahead of the synchronized toggle that qualifies them,
# and their hold checks against the other clock mean nothing.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
