source [file join [file dirname [info script]] asap7.tcl]

# hardened partitions inside the level, which only the top has
set PARTITION_LEF_FILES {}
set PARTITION_LIB_FILES {}
source $::env(FLOW_SETTINGS)

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

proc read_views {} {
  global TECH_LEF SC_LEF LIB_FILES MACRO_LEF_FILES MACRO_LIB_FILES PARTITION_LEF_FILES PARTITION_LIB_FILES
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $MACRO_LEF_FILES $PARTITION_LEF_FILES] {
    read_lef $lef
  }
  foreach lib [concat $LIB_FILES $MACRO_LIB_FILES $PARTITION_LIB_FILES] {
    read_liberty $lib
  }
}

# Object queries turn into errors while the constraints are read, so that a name
# that matches nothing stops the flow instead of leaving a port or path untimed.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
  if {![check_setup -verbose]} {
    error "$file leaves ports or endpoints unconstrained"
  }
}

# scan flop with the drive and threshold of a plain one, or empty
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    return {}
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
}

# Each group of ports takes its share of one die edge. An ordered group is spread evenly
# over its share in the order of its patterns, and place_pins places the free groups.
# Exclusions are place_pins options that keep pins off parts of an edge.
proc place_pin_groups {groups exclusions} {
  global IO_PLACER_H IO_PLACER_V
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  foreach group $groups {
    lassign $group edge from to order patterns
    set names {}
    foreach pattern $patterns {
      set matches {}
      foreach port [get_ports $pattern] {
        lappend matches [get_full_name $port]
      }
      lappend names {*}[lsort -dictionary $matches]
    }
    if {$edge in {bottom top}} {
      set length $die_width
    } else {
      set length $die_height
    }
    if {$order ne "ordered"} {
      set region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
      set_io_pin_constraint -pin_names $names -region $region
      continue
    }
    # the spread stops at the core, clear of the die's corners
    if {$edge in {bottom top}} {
      set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
    } else {
      set margin [expr {double([$core yMin] - [$die yMin]) / $dbu}]
    }
    set low [expr {max($from * $length, $margin)}]
    set high [expr {min($to * $length, $length - $margin)}]
    set spacing [expr {($high - $low) / [llength $names]}]
    set along [expr {$low + $spacing / 2}]
    foreach name $names {
      switch $edge {
        bottom {set location [list $along 0]}
        top {set location [list $along $die_height]}
        left {set location [list 0 $along]}
        right {set location [list $die_width $along]}
      }
      set layer [expr {$edge in {bottom top} ? $IO_PLACER_V : $IO_PLACER_H}]
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set along [expr {$along + $spacing}]
    }
  }
  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V {*}$exclusions
}
