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

# worst slack and failing endpoints over all scenes
proc timing_misses {} {
  set misses {}
  foreach {check delay} {setup max hold min} {
    set worst {}
    set failing {}
    foreach scene {slow fast shift_slow shift_fast} {
      set slack [worst_slack -$delay -corner $scene]
      set paths [find_timing_paths -path_delay $delay -corner $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      puts [format "%-10s %-5s worst %8.1f ps, %d endpoints below 0" $scene $check $slack [llength $paths]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      foreach path $paths {
        dict set failing [get_full_name [get_property $path endpoint]] 1
      }
    }
    dict set misses $check [list $worst [dict size $failing]]
  }
  return $misses
}

# encoded wiring of every routed net
proc net_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wiring [$net getName] $codes
  }
  return $wiring
}

# Spare clusters go on the grid points of each region, each at the nearest pair of rows and
# sites that nothing else holds. Every input is tied low by the tie cell of its row, and the
# flop takes the clock of its region and the scan enable, and its scan input takes its own
# output until the stitching puts it into a chain. Repair would give every tied pin a tie cell of
# its own, so the spare gates and the tie nets are marked untouchable.
proc place_spare_clusters {} {
  global SPARE_MIX SPARE_TIE SPARE_REGIONS SPARE_SEARCH CELL_SUFFIX
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin {0 0 0 0}
    if {$halo ne "NULL"} {
      set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend obstacles [list [expr {[$box xMin] - [lindex $margin 0]}] [expr {[$box yMin] - [lindex $margin 1]}] \
      [expr {[$box xMax] + [lindex $margin 2]}] [expr {[$box yMax] + [lindex $margin 3]}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # the cells of one cluster, split into two rows of about equal width
  set cells {}
  set total 0
  foreach {cell count} $SPARE_MIX {
    set master [$db findMaster ${cell}$CELL_SUFFIX]
    if {$master eq "NULL"} {
      error "spare cell $cell$CELL_SUFFIX is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $cell $index $master]
      incr total [$master getWidth]
    }
  }
  set tie [$db findMaster ${SPARE_TIE}$CELL_SUFFIX]
  set lines {{} {}}
  set widths [list [$tie getWidth] [$tie getWidth]]
  foreach cell $cells {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] [list $cell]]
    lset widths $line [expr {[lindex $widths $line] + [[lindex $cell 2] getWidth]}]
  }
  set width [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set search [expr {round($SPARE_SEARCH * $dbu)}]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set placed 0
  foreach region $SPARE_REGIONS {
    lassign $region prefix left bottom right top columns count_rows clock
    set clock_net [[$block findBTerm $clock] getNet]
    for {set row_index 0} {$row_index < $count_rows} {incr row_index} {
      for {set column 0} {$column < $columns} {incr column} {
        set name spare_${prefix}[expr {$row_index * $columns + $column}]
        set x [expr {round(($left + ($column + 0.5) * ($right - $left) / $columns) * $dbu - $width / 2)}]
        set y [expr {round(($bottom + ($row_index + 0.5) * ($top - $bottom) / $count_rows) * $dbu - $row_height)}]

        # free spots by distance from the grid point, in pairs of rows that overlap
        set best {}
        foreach lower $rows {
          lassign $lower row_y lower_left lower_right orient site
          if {abs($row_y - $y) > $search} {
            continue
          }
          foreach upper $rows {
            lassign $upper upper_y upper_left upper_right upper_orient
            if {$upper_y != $row_y + $row_height} {
              continue
            }
            set from [expr {max($lower_left, $upper_left)}]
            set to [expr {min($lower_right, $upper_right) - $width}]
            set near {}
            foreach box $obstacles {
              lassign $box x0 y0 x1 y1
              if {$y1 > $row_y && $y0 < $row_y + 2 * $row_height && $x1 > $x - $search && $x0 < $x + $width + $search} {
                lappend near $box
              }
            }
            for {set step 0} {$step <= $search} {incr step $site} {
              foreach candidate [list [expr {$x + $step}] [expr {$x - $step}]] {
                set candidate [expr {$lower_left + (($candidate - $lower_left) / $site) * $site}]
                if {$candidate < $from || $candidate > $to} {
                  continue
                }
                set clear 1
                foreach box $near {
                  lassign $box x0 y0 x1 y1
                  if {$x1 > $candidate && $x0 < $candidate + $width} {
                    set clear 0
                    break
                  }
                }
                if {$clear} {
                  set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
                  if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $candidate $row_y [list $orient $upper_orient]]
                  }
                  break
                }
              }
              if {$best ne "" && [lindex $best 0] <= $step} {
                break
              }
            }
          }
        }
        if {$best eq ""} {
          error "no room for $name within $SPARE_SEARCH um of its grid point"
        }
        lassign $best distance cluster_x cluster_y orients

        # cells, tie nets and connections
        for {set line 0} {$line < 2} {incr line} {
          set row_y [expr {$cluster_y + $line * $row_height}]
          set tie_inst [odb::dbInst_create $block $tie ${name}_[string tolower $SPARE_TIE]_$line]
          set tie_net [odb::dbNet_create $block ${name}_tie$line]
          foreach mterm [$tie getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
              [$tie_inst findITerm [$mterm getName]] connect $tie_net
            }
          }
          set insts [list $tie_inst]
          foreach cell [lindex $lines $line] {
            lassign $cell cell index master
            set inst [odb::dbInst_create $block $master ${name}_[string tolower $cell]_$index]
            foreach mterm [$master getMTerms] {
              set pin [$mterm getName]
              if {[$mterm getIoType] ne "INPUT"} {
                continue
              } elseif {[$mterm getSigType] eq "CLOCK"} {
                [$inst findITerm $pin] connect $clock_net
              } elseif {$pin eq "SE"} {
                [$inst findITerm $pin] connect $scan_enable
              } elseif {$pin eq "SI"} {
                set loop [odb::dbNet_create $block ${name}_scan]
                [$inst findITerm QN] connect $loop
                [$inst findITerm $pin] connect $loop
              } else {
                [$inst findITerm $pin] connect $tie_net
              }
            }
            lappend insts $inst
          }
          set at $cluster_x
          foreach inst $insts {
            $inst setOrient [lindex $orients $line]
            $inst setLocation $at $row_y
            set box [$inst getBBox]
            $inst setLocation [expr {2 * $at - [$box xMin]}] [expr {2 * $row_y - [$box yMin]}]
            $inst setPlacementStatus FIRM
            if {[$inst findITerm SI] eq "NULL"} {
              $inst setDoNotTouch 1
            }
            incr at [[$inst getMaster] getWidth]
            incr placed
          }
          $tie_net setDoNotTouch 1
          lappend obstacles [list $cluster_x $row_y [expr {$cluster_x + $width}] [expr {$row_y + $row_height}]]
        }
        puts [format "%s: %.3f %.3f, %.2f um from its grid point" $name \
          [expr {double($cluster_x) / $dbu}] [expr {double($cluster_y) / $dbu}] [expr {double($distance) / $dbu}]]
      }
    }
  }
  puts "spare cells: $placed"
}
