source [file join [file dirname [info script]] common.tcl]

read_corner_views {slow fast}
read_db $results/cts.odb
set ::clock_tree_built 1
read_modes {slow fast}
source $SET_RC_TCL
set_wire_rc -clock -layer M5
set_dont_use $DONT_USE_CELLS

# layers and capacity
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# The route ends in an error where overflow is left, so that a crowded layout stops here.
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
# Both modes hold scan_en constant, so timing gives its tree no slew and repair would leave
# a weak driver on it, while sign-off holds its pins to the slew limit all the same. The
# constant is released for the design repair and set again after it.
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design
set_case_analysis 0 [get_ports scan_en]
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
# Repair can hang logic on a port again, so the inputs are checked once more.
buffer_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing

# antennas
if {[check_antennas]} {
  repair_antennas
  check_antennas
}

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/global_route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results/global_route_timing.rpt
report_stage global_route
write_db $results/global_route.odb
