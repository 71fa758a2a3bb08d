source [file join [file dirname [info script]] common.tcl]

read_corner_views {slow fast}
read_db $results/route.odb
set ::clock_tree_built 1
read_modes {slow fast}
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS

# timing on extracted wires, against the margins of the repair stages
set rules [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules]
extract_parasitics {*}$rules -for_timing
set before [timing_misses]
lassign [dict get $before setup] setup_before setup_failing_before
lassign [dict get $before hold] hold_before hold_failing_before
set clean [expr {$setup_before >= $SETUP_MARGIN && $hold_before >= $HOLD_MARGIN}]

# A clean database is copied rather than written again, so that the finish stage and
# everything after it give the same files as they would from route.odb.
if {$clean} {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet the margins of %s and %s ps in every scene,\
    so route.odb goes on unchanged" $setup_before $hold_before $SETUP_MARGIN $HOLD_MARGIN]
  file copy -force $results/route.odb $results/eco.odb
  report_stage eco
  set figures [open $results/eco.figures a]
  puts $figures "eco: none, route.odb copied unchanged"
  close $figures
  exit
}

# cells and wiring before the repair
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set wiring_before [net_wiring]

# repair in place
# Cells are sized and buffers inserted where they stand, because moving cells on a routed
# block would reroute their neighbours too.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_MARGIN -sequence "sizeup,buffer"
repair_timing -hold -hold_margin $HOLD_MARGIN
buffer_inputs

# legalize the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# nets on new, resized or moved cells lose their wires
set inserted 0
set resized 0
set moved 0
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr inserted
  } else {
    lassign [dict get $cells $name] master location orient status
    $inst setPlacementStatus $status
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set removed 0
dict for {name cell} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# incremental route
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# nets whose wiring changed, and violations left by the router
set rerouted 0
dict for {name wiring} [net_wiring] {
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $wiring} {
    incr rerouted
  }
}
set violations 0
set report [open $results/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report

# timing after the repair
extract_parasitics {*}$rules -for_timing
set after [timing_misses]
lassign [dict get $after setup] setup_after setup_failing_after
lassign [dict get $after hold] hold_after hold_failing_after
puts [format "eco: %d cells resized, %d inserted, %d moved, %d removed, %d nets rerouted, %d route violations" \
  $resized $inserted $moved $removed $rerouted $violations]
puts [format "eco: setup %.1f to %.1f ps (%d to %d endpoints below 0), hold %.1f to %.1f ps (%d to %d)" \
  $setup_before $setup_after $setup_failing_before $setup_failing_after \
  $hold_before $hold_after $hold_failing_before $hold_failing_after]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results/eco_timing.rpt
report_stage eco
set figures [open $results/eco.figures a]
puts $figures "eco: repaired"
foreach {name value} [list \
  resized_cells $resized \
  inserted_cells $inserted \
  moved_cells $moved \
  removed_cells $removed \
  rerouted_nets $rerouted \
  route_violations $violations \
  setup_wns_before_ps [format %.1f $setup_before] \
  setup_wns_after_ps [format %.1f $setup_after] \
  setup_failing_before $setup_failing_before \
  setup_failing_after $setup_failing_after \
  hold_wns_before_ps [format %.1f $hold_before] \
  hold_wns_after_ps [format %.1f $hold_after] \
  hold_failing_before $hold_failing_before \
  hold_failing_after $hold_failing_after] {
  puts $figures "$name: $value"
}
close $figures
write_db $results/eco.odb
