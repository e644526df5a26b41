# Parasitic extraction of one stage's routed layout, in an OpenROAD session of its own that
# reads the stage's DEF (flow::extract in common.tcl gives the reason). Inputs from the
# environment: TECH_LEF, CELL_LEFS, MACRO_LEFS, PLATFORM_DIR, EXTRACT_DEF and EXTRACT_SPEF.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance; the platform's RC settings give each
# via's resistance in kilohms, and the extraction takes it in ohms from the layer.
set tech [ord::get_db_tech]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extract: the platform names via layer $name, which the technology lacks" }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
}
close $handle
if {$cuts == 0} { error "extract: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl" }
puts "EXTRACT: $cuts cut layers given their resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
