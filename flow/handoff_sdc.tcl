# One mode a session, read as sign-off reads it: extracted wires first, so that the port
# budgets count from the tree's mean arrival on them.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] { read_liberty $lib }
read_db $::env(LEVEL_DIR)/$::env(HANDOFF_STAGE).odb
read_spef $::env(LEVEL_DIR)/$::env(HANDOFF_STAGE).spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "HANDOFF: $::env(HANDOFF_STAGE) $::env(SIGNOFF_MODE), clk period [get_property [get_clocks clk] period] ps"
write_sdc -map_hpins $::env(HANDOFF_SDC)
