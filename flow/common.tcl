source [file join [file dirname [info script]] asap7.tcl]

# hardened partitions inside the level, which only the top has
set PARTITION_LEF_FILES {}
set PARTITION_LIB_FILES {}
source $::env(FLOW_SETTINGS)

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage_start [clock seconds]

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

# both corners that repair works at, every view in each; the SRAM has its typical view in both
proc read_corner_views {corners} {
  global TECH_LEF SC_LEF CORNER_LIB_FILES MACRO_LEF_FILES MACRO_LIB_FILES PARTITION_LEF_FILES
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $MACRO_LEF_FILES $PARTITION_LEF_FILES] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $CORNER_LIB_FILES $corner] $MACRO_LIB_FILES [partition_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# timing views of the partitions for one corner
proc partition_libs {corner} {
  global PARTITION_LIB_FILES
  return [string map [list _slow.lib _$corner.lib] $PARTITION_LIB_FILES]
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

# Both modes are timed behind the clock tree, because hold repair in functional mode
# alone leaves the shift paths of the reset, which that mode bounds without hold, short.
proc read_modes {corners} {
  global CORNER_LIB_FILES MACRO_LIB_FILES
  set_mode func
  read_constraints $::env(SDC_FILE)
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift \
      -liberty [concat [dict get $CORNER_LIB_FILES $corner] $MACRO_LIB_FILES [partition_libs $corner]]
  }
  set ::env(SIGNOFF_MODE) shift
  read_constraints $::env(SDC_FILE)
  set ::env(SIGNOFF_MODE) func
  set_mode func
}

# An input that reaches logic directly gets a buffer of its own, because every switching
# port must meet a buffer. The buffer is kept through repair, which would take it out again.
proc buffer_inputs {} {
  global SCAN_CHAINS PORT_BUFFER_CELL
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in [dict keys $SCAN_CHAINS]} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      set buffer [insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net]
      set_dont_touch $buffer
    }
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

# figures of a stage, printed and kept beside its database
proc report_stage {stage} {
  global results
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set die [$block getDieArea]
  set figures [list \
    stage $stage \
    cells $cells \
    cell_area_um2 [format %.1f $area] \
    die_um [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]] \
    setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]] \
    setup_tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]] \
    hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]] \
    hold_wns_slow_ps [format %.1f [worst_slack -min -corner slow]] \
    shift_hold_wns_ps [format %.1f [expr {min([worst_slack -min -corner shift_slow], [worst_slack -min -corner shift_fast])}]] \
    run_time_s [expr {[clock seconds] - $::stage_start}]]
  set file [open $results/$stage.figures w]
  dict for {name value} $figures {
    puts "figure $name: $value"
    puts $file "$name: $value"
  }
  close $file
}
