source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The cells go first because the first library sets the time unit (ps), and the macro views last.
foreach lib [concat $LIB_FILES $MACRO_LIB_FILES] {
  read_liberty $lib
}
set_dont_use $DONT_USE_CELLS
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEF_FILES] {
  read_lef $lef
}

# design
set boxes {}
foreach box $BLACKBOXES {
  lappend boxes -blackbox $box
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)

# Registers keep their names, their polarity and their constant or equal twins,
# so that the sign-off comparison with the RTL pairs every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $results/synth_stages

write_netlist $results/synth.v
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_checks.rpt
