source [file join [file dirname [info script]] common.tcl]

# The first pass places the netlist before its chains are stitched, and the second goes on from there.
if {$::env(PLACE_PASS) eq "initial"} {
  set start pdn
  set checkpoint place_initial
  set incremental {}
} else {
  set start scan_stitch
  set checkpoint place
  set incremental -incremental
}

read_views
read_db $results/$start.odb
read_constraints $::env(SDC_FILE)
source $SET_RC_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

global_placement -timing_driven -density $PLACE_DENSITY {*}$incremental
write_db $results/$checkpoint.odb

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/${checkpoint}_timing.rpt

if {$::env(PLACE_PASS) eq "initial"} {
  exit
}

# legal rows for the placement and grid checks, and the layout for the early sign-off run
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_def $results/placed.def
