# One corner a session: with several loaded, every view would take the slow clock-to-output.
set level $::env(ECO_LEVEL)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_[string toupper $corner]_LIBS)] { read_liberty $lib }
read_db $::env(LEVEL_DIR)/$::env(VIEW_STAGE).odb

# The views are written from the constraints without driving cells, which would otherwise
# count the clock port's driver into every arc.
set ::TIMING_VIEWS 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/$::env(VIEW_STAGE).spef

# The router's own settings for a view (the hook views), which keep the rounds' repair margins
# out of the view's arcs and minimum period.
source $::env(VIEW_HOOK)
::pnr_hook::views $level $::env(VIEW_STAGE)
puts "VIEWS: $level $::env(VIEW_STAGE) $corner, clock period [get_property [get_clocks clk] period] ps"

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
