source [file join [file dirname [info script]] common.tcl]

set report_file $::env(TIMING_REPORT)
set flat [expr {[info exists ::env(TIMING_FLAT)] && $::env(TIMING_FLAT)}]
set build [file dirname $results]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# the level's routed layout, or every level's routed netlist linked flat, at the slow corner
if {!$flat} {
  foreach file [list $results/final.odb $results/final.spef] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  read_corner_views {slow}
  read_db $results/final.odb
  read_constraints $::env(SDC_FILE)
  read_spef $results/final.spef
  set source "$results/final.odb and final.spef"
} else {
  set instances [lmap place $PARTITION_PLACES {lindex $place 0}]
  set partitions [lmap lef $PARTITION_LEF_FILES {file rootname [file tail $lef]}]
  foreach lib [concat [dict get $CORNER_LIB_FILES slow] $SRAM_LIB] {
    read_liberty $lib
  }
  foreach level [concat $partitions $design] {
    foreach kind {v spef} {
      if {![file exists $build/$level/final.$kind]} {
        error "$build/$level/final.$kind is missing"
      }
    }
    read_verilog $build/$level/final.v
  }
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link: a cell has no Liberty view"
  }
  read_spef $build/$design/final.spef
  foreach instance $instances {
    read_spef -path $instance $build/[get_property [get_cells $instance] ref_name]/final.spef
  }
  read_constraints $::env(SDC_FILE)

  # The top's constraints don't name the SRAM, so its derate is set here as in flat timing.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$SRAM_CELL]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$SRAM_CELL]
  set source "the routed netlists and parasitics of every level in $build, linked flat"
}

set report [open $report_file w]
puts $report "timing paths of $design at the slow corner, functional mode, on $source"
puts $report "time unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
close $report

# A register startpoint is named by its output pin and taken as its cell, and a name
# without a hierarchy separator is a port.
proc start_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  get_cells [get_property [get_pins $name] instance]
}

proc end_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  get_pins $name
}

# The input pins are shown, so that the wire to each cell can be told from the cell's own delay.
proc report_path {start end} {
  set options [list -path_delay max -from [start_object $start] -to [end_object $end]]
  if {![llength [find_timing_paths {*}$options]]} {
    error "no timed path from $start to $end"
  }
  set report [open $::report_file a]
  puts $report "\npath $start -> $end"
  close $report
  report_checks {*}$options -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 \
    >> $::report_file
}

# the listed paths of a level
if {!$flat} {
  set channel [open $::env(TIMING_PATHS)]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    lassign [split $line \t] start end
    report_path $start $end
  }
  puts "wrote [llength $lines] paths of $design to $report_file"
  exit
}

# Worst paths through the partition pins, the worst to each endpoint. The scan pins are left
# out, because they carry no data in functional mode and have no port budget.
set count $::env(TIMING_CROSSING_COUNT)
set found {}
foreach instance $instances {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {![string match {scan_*} [get_property $pin name]] && [get_property $pin name] ne "clk"} {
      lappend pins $pin
    }
  }
  foreach end [find_timing_paths -path_delay max -through $pins -sort_by_slack \
      -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack [get_full_name [get_property [lindex [get_property $end points] 0] pin]]]
    }
  }
}
set ranked [lrange [lsort -real -index 1 [lmap {endpoint entry} $found {list $endpoint {*}$entry}]] 0 $count-1]
foreach entry $ranked {
  lassign $entry endpoint slack start
  report_path $start $endpoint
}
puts "wrote [llength $ranked] crossing paths of $design to $report_file"
