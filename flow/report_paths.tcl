source [file join [file dirname [info script]] common.tcl]

set corner $::env(PATHS_CORNER)
set report_file $results/paths_$corner.txt
set paths_file $results/paths_$corner.rpt
set lines {}
proc say {args} {
  lappend ::lines [string trimright [join $args]]
}
proc ps {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  format %+.1f $value
}

# routed layout at one corner, both modes
# One corner is loaded in each session, as sign-off times them, because with several the
# port budgets take their reference pin from all corners at once.
foreach kind {odb spef} {
  if {![file exists $results/final.$kind]} {
    error "$results/final.$kind is missing"
  }
}
read_corner_views [list $corner]
read_db $results/final.odb
set ::clock_tree_built 1
read_modes [list $corner]
read_spef $results/final.spef

# Setup is judged at the slow corner and hold at the fast one.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set scenes [list func $corner shift shift_$corner]
say "worst paths of $design, $check at the $corner corner"
say ""
say "inputs"
foreach kind {odb spef} {
  set file $results/final.$kind
  say [format "  %-40s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  if {[sta::is_clock $pin]} {
    return $pin
  }
  foreach candidate [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      return $candidate
    }
  }
  return ""
}

# clock arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![timed $early] || ![timed $late]} {
    error "no clock reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# mean clock arrival at the registers of a clock, from which its port budgets count
proc mean_arrival {clock} {
  if {![info exists ::means($clock)]} {
    with_output_to_variable ignored {
      set ::means($clock) [mean_clock_arrival $clock $::corner]
    }
  }
  return $::means($clock)
}

# The largest stage of the data path: the launching register from its clock pin, a cell
# from its input to its output, or a net from its driver to the pin on the path.
proc largest_stage {points launch_pin delay} {
  set largest {-Inf -}
  set previous ""
  if {$launch_pin ne ""} {
    set previous [list $launch_pin [get_property $launch_pin arrival_${delay}_rise]]
  }
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_time
      set cell [get_property $pin instance]
      if {$cell ne "" && $cell eq [get_property $last_pin instance]} {
        set stage "[get_full_name $cell] ([get_property $cell ref_name])"
      } else {
        set stage "net [get_full_name [get_property $pin net]]"
      }
      set step [expr {$time - $last_time}]
      if {$step > [lindex $largest 0]} {
        set largest [list $step $stage]
      }
    }
    set previous [list $pin $time]
  }
  return $largest
}

# Data delay counts from the launching clock pin, or from the startpoint where a path
# delay ignores clock latency. Skew is capture less launch arrival, counted so that a
# positive figure helps the check, and a port counts from the mean arrival of its clock,
# as its budget does.
proc path_summary {end delay} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set launch_pin [clock_pin_of $first]
  if {[$end is_path_delay]} {
    set launch_pin ""
  }
  if {$launch_pin eq ""} {
    set launch [mean_arrival [get_name [get_property $end startpoint_clock]]]
    set start_time [get_property [lindex $points 0] arrival]
  } else {
    set launch [arrival $launch_pin]
    set start_time [get_property $launch_pin arrival_${delay}_rise]
  }
  set data [expr {[get_property [lindex $points end] arrival] - $start_time}]
  if {[$end is_output_delay]} {
    set capture [mean_arrival [get_name [get_property $end endpoint_clock]]]
  } else {
    set capture [arrival [get_property $end endpoint_clock_pin]]
  }
  set skew [expr {$delay eq "max" ? $capture - $launch : $launch - $capture}]

  # The check takes late against early arrivals and gives back the pessimism of the common
  # path, which the timer reports with either sign.
  set derated -
  if {$launch_pin ne "" && ![$end is_output_delay]} {
    set other [expr {$delay eq "max" ? "min" : "max"}]
    set launch_timed [get_property $launch_pin arrival_${delay}_rise]
    set capture_timed [get_property [get_property $end endpoint_clock_pin] arrival_${other}_rise]
    set common [expr {abs([$end check_crpr]) * 1e12}]
    set derated [expr {($delay eq "max" ? $capture_timed - $launch_timed : $launch_timed - $capture_timed) + $common}]
  }
  if {[$end is_path_delay]} {
    set skew -
    set derated -
  }
  lassign [largest_stage $points $launch_pin $delay] step stage
  list [get_property $end slack] [get_full_name $first] [get_full_name $last] $data \
    [llength $points] $launch $capture $skew $step $stage $derated
}

say ""
say "mean clock arrival at the registers"
foreach clock [all_clocks] {
  say [format "  %-10s %7.1f ps" [get_name $clock] [mean_arrival [get_name $clock]]]
}

# three worst paths in each mode, each to an endpoint of its own
set report [open $paths_file w]
close $report
foreach {mode scene} $scenes {
  set ends [find_timing_paths -path_delay $delay -corner $scene -sort_by_slack \
    -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint]
  say ""
  say "$check, $mode mode ($scene): worst [ps [worst_slack -$delay -corner $scene]] ps"
  set rank 0
  foreach end [lrange $ends 0 2] {
    lassign [path_summary $end $delay] slack start endpoint data stages launch capture skew step stage derated
    say [format "  %d  slack %s ps  from %s" [incr rank] [ps $slack] $start]
    say [format "     to %s" $endpoint]
    if {$skew eq "-"} {
      say [format "     data %.1f ps over %d pins, bounded without clock latency" $data $stages]
    } elseif {$derated eq "-"} {
      say [format "     data %.1f ps over %d pins, launch %.1f, capture %.1f, skew %s ps" \
        $data $stages $launch $capture [ps $skew]]
    } else {
      say [format "     data %.1f ps over %d pins, launch %.1f, capture %.1f, skew %s ps, %s ps as timed" \
        $data $stages $launch $capture [ps $skew] [ps $derated]]
    }
    say [format "     largest stage %.1f ps: %s" $step $stage]
  }
  report_checks -path_delay $delay -corner $scene -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}

# SRAM clocks against their registers
# Each SRAM port has a clock gate of its own, and each is judged by its worst path of each
# kind in each mode: from the registers into the write pins (write clock) and the read pins
# (read clock), from the read data to the registers, from the read data back into the SRAM's
# own write data, which a flip takes through an inverter, and from the registers into the
# enable of each port's gate.
proc worst_ends {scene args} {
  find_timing_paths -path_delay $::delay -corner $scene -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args
}
set macros [get_cells -quiet -filter "ref_name == $SRAM_CELL" *]
if {[llength $macros]} {
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne $SRAM_CELL} {
      lappend flops $pin
    }
  }
  foreach {mode scene} $scenes {
    say ""
    say "SRAMs in $mode mode, $check at the $corner corner"
    say "  clock arrivals midway between early and late, registers as the earliest and latest on those paths"
    say [format "  %-34s %-10s %6s %15s %7s %7s  %s" SRAM paths clock registers skew slack "worst path"]
    foreach macro [lsort $macros] {
      set name [get_full_name $macro]
      set owner [string range $name 0 [string last . $name]]
      set gates {}
      foreach port {read write} {
        set gate [get_cells -quiet ${owner}u_${port}_gate.u_cell]
        if {![llength $gate]} {
          error "$name has no $port clock gate"
        }
        dict set gates $port $gate
      }
      set rows [list \
        write $name/wclk [worst_ends $scene -from $flops \
          -to [get_pins "$name/wen_in $name/waddr_in* $name/wdata_in* $name/wmask_in*"]] \
        read $name/rclk [worst_ends $scene -from $flops -to [get_pins "$name/ren_in $name/raddr_in*"]]]
      set data {}
      set loop {}
      foreach end [worst_ends $scene -from [get_pins $name/rclk]] {
        if {[get_property [get_property [get_property $end endpoint] instance] ref_name] eq $SRAM_CELL} {
          lappend loop $end
        } else {
          lappend data $end
        }
      }
      lappend rows data $name/rclk $data loop $name/rclk $loop
      foreach port {read write} {
        set gate [get_full_name [dict get $gates $port]]
        lappend rows "$port gate" $gate/CLK [worst_ends $scene -from $flops -to [get_pins $gate/ENA]]
      }
      foreach {kind clock_pin ends} $rows {
        if {![llength $ends]} {
          error "no $kind path of $name is timed in $mode mode"
        }
        set registers {}
        foreach end $ends {
          set pin [expr {$kind eq "data" ? [get_property $end endpoint_clock_pin] \
            : [clock_pin_of [get_property [lindex [get_property $end points] 0] pin]]}]
          lappend registers [arrival $pin]
        }
        lassign [path_summary [lindex $ends 0] $delay] slack start endpoint data stages launch capture skew
        set register_range [format "%.1f %.1f" [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
        say [format "  %-34s %-10s %6.1f %15s %7s %7s  %s" $name $kind [arrival [get_pins $clock_pin]] \
          $register_range [ps $skew] [ps $slack] [expr {$kind in {data loop} ? $endpoint : $start}]]
      }
    }
  }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
