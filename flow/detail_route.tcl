source [file join [file dirname [info script]] common.tcl]

read_corner_views {slow fast}
read_db $results/global_route.odb
set ::clock_tree_built 1
read_modes {slow fast}
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS

# Detailed routing starts only on a global route that nearly meets setup.
estimate_parasitics -global_routing
set slack [worst_slack -max -corner slow]
if {$slack < -$ROUTE_START_SLACK} {
  error [format "setup misses by %.1f ps at global route, past the %.1f ps that routing may start with" \
    [expr {-$slack}] $ROUTE_START_SLACK]
}

detailed_route -output_drc $results/route_drc.rpt -verbose 1

# repair on extracted wires
set rules [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules]
repair_routed_timing -extract_args $rules -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN \
  -route_args [list -output_drc $results/route_drc.rpt]
extract_parasitics {*}$rules -for_timing

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results/route_timing.rpt
report_stage route
write_db $results/route.odb
