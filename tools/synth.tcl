set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit, so the SRAM and block views, which are in ns, come last.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# RULES
# Registers keep their names and polarity, and equal or constant ones stay, so that the
# equivalence check and the sign-off RTL check pair them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# SOURCES
set rtl_options [list -top $design]
foreach parameter $::env(RTL_PARAMETERS) { lappend rtl_options -parameter $parameter }
foreach box $::env(BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options $::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 4 > $out/synth_paths.txt
