# Synthesis of grimma_op with gatesyn at the slow corner
#
# Everything comes from the environment that tools/flow_tools.mk sets:
#   SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_NETLIST, SYNTH_REPORTS, SYNTH_STAGES, SYNTH_THREADS,
#   SYNTH_LIB_DIR, SYNTH_FLAVOURS, SYNTH_MACRO_LIBS, SYNTH_DONT_USE

set lib_dir $::env(SYNTH_LIB_DIR)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Slow corner, every flavour; the first file sets the units and the macros come last
foreach flavour $::env(SYNTH_FLAVOURS) {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Registers pair by name and polarity with the RTL, for the equivalence check and sign-off's rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_design_area > $reports/synth_area.txt
write_netlist $::env(SYNTH_NETLIST)
