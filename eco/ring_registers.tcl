source [file join [file dirname [info script]] .. flow common.tcl]

read_corner_views {slow fast}
read_db $::env(BASE_DIR)/final.odb
set ::clock_tree_built 1
read_modes {slow fast}
source $SET_RC_TCL

set block [ord::get_db_block]
set gates_file [file join [file dirname [info script]] ring_registers.gates]
set map_file [file join [file dirname [info script]] ring_registers.map]

# the change: signals of the base, gates, cuts, and the spare that takes each gate
set signals {}
set gates {}
set cuts {}
foreach line [split [read [open $gates_file]] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    signal {dict set signals [lindex $line 1] [lrange $line 2 3]}
    gate {lappend gates [lrange $line 1 end]}
    cut {lappend cuts [lrange $line 1 3]}
    default {error "$gates_file: cannot read '$line'"}
  }
}
set spare_of {}
foreach line [split [read [open $map_file]] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    dict set spare_of [lindex $line 0] [lindex $line 1]
  }
}

# the base: every cell in its place, and the wiring of every net
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set wiring_before [net_wiring]

# nets of the signals, from the pins of the base
set net_of {}
dict for {signal place} $signals {
  lassign $place name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "the base has no net on $name/$pin for $signal"
  }
  dict set net_of $signal [[$inst findITerm $pin] getNet]
}

# each gate on its spare: the output keeps the net it has (a tie or a scan net) or takes a new
# one, and the inputs leave their tie nets
set touched {}
set inputs {}
foreach gate $gates {
  set name [lindex $gate 0]
  set cell [lindex $gate 1]
  if {![dict exists $spare_of $name]} {
    error "$map_file maps no spare to gate $name"
  }
  set inst [$block findInst [dict get $spare_of $name]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "$cell$CELL_SUFFIX"} {
    error "gate $name: [dict get $spare_of $name] is no spare $cell"
  }
  $inst setDoNotTouch 0
  foreach connection [lrange $gate 2 end] {
    lassign [split $connection =] pin signal
    if {$pin eq "in"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "gate $name: $cell has no pin $pin"
    }
    if {[$iterm isOutputSignal]} {
      if {[dict exists $net_of $signal]} {
        error "gate $name drives $signal, which has a driver already"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {[ _ ] {}} $signal]]
        $iterm connect $net
      }
      dict set net_of $signal $net
      dict set touched [$net getName] 1
    } else {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        if {![string match "spare_*_tie*" [$net getName]]} {
          error "gate $name: [dict get $spare_of $name]/$pin is on [$net getName], not on a tie net"
        }
        $net setDoNotTouch 0
        $iterm disconnect
        dict set touched [$net getName] 1
      }
      lappend inputs [list $iterm $signal $name]
    }
  }
}

# inputs and cut pins take their signals
foreach input $inputs {
  lassign $input iterm signal name
  if {![dict exists $net_of $signal]} {
    error "gate $name reads $signal, which nothing drives"
  }
  $iterm connect [dict get $net_of $signal]
  dict set touched [[dict get $net_of $signal] getName] 1
}
foreach cut $cuts {
  lassign $cut name pin signal
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [dict get $net_of $signal]
}

# The changed nets lose their wires and are routed again, the others keep theirs.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# every cell of the base in its place, and the nets whose wiring changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    error "the change added $name"
  }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    incr moved
    puts "moved: $name"
  }
}
if {[llength [$block getInsts]] != [dict size $cells] || $moved} {
  error "the change moved or removed cells ($moved moved)"
}
set rerouted 0
set wiring_after [net_wiring]
dict for {name wiring} $wiring_after {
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

# spares left, by kind
set used {}
dict for {gate spare} $spare_of {
  dict set used $spare 1
}
set left {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    dict incr left [string map [list $CELL_SUFFIX {}] [[$inst getMaster] getName]]
  }
}

# timing of the new paths on extracted wires
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
set misses [timing_misses]
set endpoints [list [get_pins [dict get $spare_of status]/D]]
foreach cut $cuts {
  lappend endpoints [get_pins "[lindex $cut 0]/[lindex $cut 1]"]
}
set endpoints [concat {*}$endpoints]
set new_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoints] 0] slack]
set new_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoints] 0] slack]
report_checks -path_delay max -corner slow -to $endpoints -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $results/eco_timing.rpt
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $results/eco_timing.rpt

puts [format "eco: %d gates on spare cells, %d cut pins, %d nets rerouted, %d route violations" \
  [llength $gates] [llength $cuts] $rerouted $violations]
puts [format "eco: new paths setup %.1f ps, hold %.1f ps; whole block setup %.1f ps, hold %.1f ps" \
  $new_setup $new_hold [lindex [dict get $misses setup] 0] [lindex [dict get $misses hold] 0]]
puts "eco: spares left: $left"
report_stage eco
set figures [open $results/eco.figures a]
foreach {name value} [list \
  spare_cells_used [llength $gates] \
  cut_pins [llength $cuts] \
  rerouted_nets $rerouted \
  route_violations $violations \
  new_path_setup_ps [format %.1f $new_setup] \
  new_path_hold_ps [format %.1f $new_hold] \
  setup_wns_ps [format %.1f [lindex [dict get $misses setup] 0]] \
  hold_wns_ps [format %.1f [lindex [dict get $misses hold] 0]] \
  spares_left $left] {
  puts $figures "$name: $value"
}
close $figures
write_db $results/eco.odb
