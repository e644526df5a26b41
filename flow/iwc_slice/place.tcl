source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow::dir scan.tcl]
flow::open iwc_slice place pdn

# GLOBAL PLACEMENT
set place_density 0.60
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan::stitch $scan_chains

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
flow::report
flow::save
