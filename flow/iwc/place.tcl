source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow::dir scan.tcl]
flow::open iwc place pdn

# GLOBAL PLACEMENT
place_cells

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
