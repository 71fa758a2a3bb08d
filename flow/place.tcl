source [file join [file dirname [info script]] common.tcl]

# The first pass places the netlist before its chains are stitched, and the second goes on from there.
if {$::env(PLACE_PASS) eq "initial"} {
  set start pdn
  set incremental {}
} else {
  set start scan_stitch
  set incremental -incremental
}

read_views
read_db $results/$start.odb
read_constraints $::env(SDC_FILE)
source $SET_RC_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

global_placement -timing_driven -density $PLACE_DENSITY {*}$incremental
estimate_parasitics -placement

if {$::env(PLACE_PASS) eq "initial"} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  write_db $results/place_initial.odb
  exit
}

# repair on the placed wires
report_worst_slack -max -digits 1
report_tns -digits 1
repair_design
repair_timing -setup

# legal rows for the placement and grid checks, and the layout for the early sign-off run
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/place_timing.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/place.odb
write_def $results/placed.def
