source /opt/signoff/sdc.tcl

# MODE AND PERIOD
proc sdc_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [sdc_setting SIGNOFF_MODE func]
set mesh_period [sdc_setting MESH_PERIOD_PS 869.5]

if {$mode eq "shift"} {
    set clk_period 10000.0
    set clk_setup_uncertainty 300.0
} else {
    set clk_period $mesh_period
    # Setup uncertainty is 3% of the period, rounded up to the next 0.1 ps.
    set clk_setup_uncertainty [expr {ceil($clk_period * 0.3) / 10.0}]
}

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set srams [get_lib_cells */fakeram_*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# TEST MODE
if {$mode eq "shift"} {
    # Shift mode holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without input drivers, because the view would
# otherwise count the driver into every arc that the top then adds again.
if {![sdc_setting TIMING_VIEWS 0]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides. The top takes 60% of the period
# outside the slice and the slice 40% inside.
set top [at_mean_arrival clk]
set outside [expr {0.60 * $clk_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$top -max $outside $inputs
set_input_delay {*}$top -min 0.0 $inputs
set_output_delay {*}$top -max $outside [all_outputs]
set_output_delay {*}$top -min 0.0 [all_outputs]
