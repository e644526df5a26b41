source [file join [file dirname [info script]] .. common.tcl]

# One corner a session: with several loaded, every view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_[string toupper $corner]_LIBS)] { read_liberty $lib }
read_db $::env(LEVEL_DIR)/$stage.odb

# The views are written from the constraints without driving cells, which would otherwise
# count the clock port's driver into every arc.
set ::TIMING_VIEWS 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage in {floorplan pdn place}} {
    estimate_parasitics -placement
} elseif {$stage in {final eco}} {
    set_propagated_clock [all_clocks]
    read_spef $::env(LEVEL_DIR)/$stage.spef
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

write_timing_model -library_name iwc_$corner -cell_name iwc $view_dir/iwc_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/iwc.lef
}
