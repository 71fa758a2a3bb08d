source [file join [file dirname [info script]] asap7.tcl]
source $::env(FLOW_SETTINGS)

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

proc read_views {} {
  global TECH_LEF SC_LEF LIB_FILES MACRO_LEF_FILES MACRO_LIB_FILES
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $MACRO_LEF_FILES] {
    read_lef $lef
  }
  foreach lib [concat $LIB_FILES $MACRO_LIB_FILES] {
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
