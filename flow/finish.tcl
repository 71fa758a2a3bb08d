source [file join [file dirname [info script]] common.tcl]

read_corner_views {slow fast}
read_db $results/eco.odb
set ::clock_tree_built 1
read_modes {slow fast}
source $SET_RC_TCL

# fill
# Every row gap is filled, since the layout deck wants full rows, and the fillers take the row supplies.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
set faults [check_wiring]
if {$faults} {
  error "$faults wiring faults after fill"
}

# routed layout and netlist
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [list $TAP_CELL_NAME {*}$FILL_CELLS] $results/final.v

# extracted timing
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results/final_timing.rpt
report_clock_skew -digits 1
report_stage final
detailed_route -check_only -output_drc $results/final_drc.rpt
