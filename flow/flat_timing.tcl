source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set report_file $::env(FLAT_REPORT)
set build [file dirname $results]
set partitions [lmap lef $PARTITION_LEF_FILES {file rootname [file tail $lef]}]
set instances [lmap place $PARTITION_PLACES {lindex $place 0}]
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

# every level's routed netlist, linked flat
# No LEF is read, so the design links from Liberty alone and keeps each partition as an
# instance of the hierarchy, which read_spef -path needs.
foreach lib [concat [dict get $CORNER_LIB_FILES $corner] $SRAM_LIB] {
  read_liberty $lib
}
say "flat timing of $design, $mode mode, $corner corner"
say ""
say "inputs"
foreach level [concat $partitions $design] {
  foreach kind {v spef} {
    set file $build/$level/final.$kind
    if {![file exists $file]} {
      error "$file is missing"
    }
    say [format "  %-40s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
  }
  read_verilog $build/$level/final.v
}
if {![link_design -no_black_boxes $design]} {
  error "$design does not link: a cell has no Liberty view"
}

# parasitics of the top and of each partition instance
read_spef $results/final.spef
foreach instance $instances {
  set module [get_property [get_cells $instance] ref_name]
  if {$module ni $partitions} {
    error "$instance is a $module, not one of the partitions $partitions"
  }
  dict set module_of $instance $module
  read_spef -path $instance $build/$module/final.spef
}

# Drivers without parasitics are allowed only on nets that reach nothing, such as an
# adder's unused carry, so that a partition's file that fails to match is not timed as bare wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially} $annotation -> partial] || $partial} {
  error "parasitics cover some drivers only in part: $annotation"
}
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_property [get_pins $name] net]
  if {$net ni {"" NULL}} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_full_name $pin] ne $name} {
        error "$name drives [get_full_name $pin] with no parasitics"
      }
    }
  }
  incr bare
}
say ""
say "parasitics on every driver with a load; $bare drivers without a load have none"

# constraints of the top, behind the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
# The slice's constraints take twice the derate on the SRAM, which has a typical view only,
# and the top's constraints don't name it, so it is set again here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$SRAM_CELL]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$SRAM_CELL]

proc owner {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::instances && [string first / $name] > 0} {
    return $head
  }
  return top
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# clock arrival at a pin, midway between early and late, as sign-off's port budgets take it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![timed $early] || ![timed $late]} {
    error "no clock reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# worst slack by level
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set owners [concat top $instances]
foreach name $owners {
  dict set setup $name Inf
  dict set hold $name Inf
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [owner [get_full_name $pin]]
  set slack [get_property $pin slack_max]
  if {[timed $slack] && $slack < [dict get $setup $name]} {
    dict set setup $name $slack
  }
  set slack [get_property $pin slack_min]
  if {[timed $slack] && $slack < [dict get $hold $name]} {
    dict set hold $name $slack
  }
}
if {abs([tcl::mathfunc::min {*}[dict values $setup]] - $worst_setup) > 0.01
    || abs([tcl::mathfunc::min {*}[dict values $hold]] - $worst_hold) > 0.01} {
  error "the worst endpoint is not among the register data pins and output ports"
}

# the level's own routed figures at this corner and mode
proc own_figures {level} {
  set figures {}
  set file $::build/$level/final.figures
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\w+): (.*)$} $line -> key value]} {
        dict set figures $key $value
      }
    }
    close $channel
  }
  set keys [dict get {
    func,slow {setup_wns_slow_ps hold_wns_slow_ps}
    func,fast {{} hold_wns_fast_ps}
    shift,slow {{} shift_hold_wns_ps}
    shift,fast {{} shift_hold_wns_ps}
  } $::mode,$::corner]
  lmap key $keys {
    expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}
  }
}

say ""
say "slack (ps) at endpoints in each level; own is the level's routed figure, timed alone"
say [format "  %-10s %9s %9s %9s %9s" level setup own hold own]
foreach name $owners {
  set level [expr {$name eq "top" ? $design : [dict get $module_of $name]}]
  lassign [own_figures $level] own_setup own_hold
  if {$mode eq "shift"} {
    set own_hold "[ps $own_hold]*"
  }
  say [format "  %-10s %9s %9s %9s %9s" $name [ps [dict get $setup $name]] [ps $own_setup] \
    [ps [dict get $hold $name]] [ps $own_hold]]
}
say [format "  %-10s %9s %9s %9s" all [ps $worst_setup] "" [ps $worst_hold]]
if {$mode eq "shift"} {
  say "  * the level's shift-mode hold over both corners"
}

# clock arrival at the registers of each level
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "flops"}]
    set name [owner [get_full_name $pin]]
    dict lappend arrivals $clock_name,$name,$kind [latency $pin]
  }
}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_property $pin instance]] $pin
}

proc spread {values} {
  format "%7.1f %7.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

say ""
say "clock arrival (ps), midway between early and late, min and max"
say [format "  %-10s %-9s %15s %15s %15s" level clock pin registers SRAMs]
foreach name $owners {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $arrivals $clock_name,$name,flops]} {
      continue
    }
    set entry -
    if {$name ne "top"} {
      set pin [get_pins -quiet $name/$clock_name]
      if {![llength $pin]} {
        continue
      }
      set loads {}
      foreach load [get_pins -quiet -of_objects [get_nets $name/$clock_name]] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
          lappend loads [latency $load]
        }
      }
      set entry [spread $loads]
    }
    set macros -
    if {[dict exists $arrivals $clock_name,$name,macros]} {
      set macros [spread [dict get $arrivals $clock_name,$name,macros]]
    }
    say [format "  %-10s %-9s %15s %15s %15s" $name $clock_name $entry \
      [spread [dict get $arrivals $clock_name,$name,flops]] $macros]
  }
}
say "  a partition's pin is taken at the cells inside that its clock net reaches first"

# Port budgets as the partitions' constraints set them, counted from the mean clock arrival L
# at the partition's registers (midway between early and late, like sign-off's at_mean_arrival).
# With budget B, period T and the uncertainties U of the partitions' constraints:
#   input, late      arrival at the pin <= L + B
#   input, early     arrival at the pin >= L
#   output, late     arrival at the pin <= T + L - B - U_setup
#   output, early    arrival at the pin >= L + U_hold
# An input is taken at the cells that it reaches first inside the partition, and an output
# at the cell that drives it, so both include the top's wire and neither the pin's own stub.
set period [get_property [get_clocks clk] period]
set setup_uncertainty 28
set hold_uncertainty 8
set budget [expr {$mode eq "shift" ? 2500 : 600}]
if {[info exists ::env(FLAT_BUDGET_NS)] && $::env(FLAT_BUDGET_NS) ne ""} {
  set budget [expr {1000 * $::env(FLAT_BUDGET_NS)}]
}
# the ports that the specification leaves unregistered
set skipped {clk ring_clk scan_en scan_in* scan_out* slice_id*}

set failures {}
set worst_margin Inf
say ""
say "port budgets (ps): [format %.0f $budget] in and out of a [format %.0f $period] period, margins at the worst port"
say [format "  %-10s %-4s %5s %8s %-24s %8s %-24s" instance dir ports late port early port]
foreach name $instances {
  set middles [dict get $arrivals clk,$name,flops]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set crossing($name,input) {}
  set crossing($name,output) {}
  foreach direction {input output} {
    set late_worst {Inf -}
    set early_worst {Inf -}
    set untimed {}
    set count 0
    foreach pin [get_pins $name/*] {
      set port [get_property $pin name]
      if {[get_property $pin direction] ne $direction} {
        continue
      }
      set skip 0
      foreach pattern $skipped {
        if {[string match $pattern $port]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set late -Inf
      set early Inf
      foreach leaf [get_pins -quiet -of_objects [get_nets $name/$port]] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
          continue
        }
        foreach edge {rise fall} {
          set value [get_property $leaf arrival_max_$edge]
          if {[timed $value]} {
            set late [expr {max($late, $value)}]
          }
          set value [get_property $leaf arrival_min_$edge]
          if {[timed $value]} {
            set early [expr {min($early, $value)}]
          }
        }
      }
      if {![timed $late] || ![timed $early]} {
        lappend untimed $port
        continue
      }
      incr count
      lappend crossing($name,$direction) $pin
      if {$direction eq "input"} {
        set late_margin [expr {$mean + $budget - $late}]
        set early_margin [expr {$early - $mean}]
      } else {
        set late_margin [expr {$period + $mean - $budget - $setup_uncertainty - $late}]
        set early_margin [expr {$early - $mean - $hold_uncertainty}]
      }
      if {$late_margin < [lindex $late_worst 0]} {
        set late_worst [list $late_margin $port]
      }
      if {$early_margin < [lindex $early_worst 0]} {
        set early_worst [list $early_margin $port]
      }
    }
    if {!$count} {
      error "$name has no timed $direction port"
    }
    say [format "  %-10s %-4s %5d %8s %-24s %8s %-24s" $name [expr {$direction eq "input" ? "in" : "out"}] $count \
      [ps [lindex $late_worst 0]] [lindex $late_worst 1] [ps [lindex $early_worst 0]] [lindex $early_worst 1]]
    foreach worst [list $late_worst $early_worst] {
      set worst_margin [expr {min($worst_margin, [lindex $worst 0])}]
      if {[lindex $worst 0] < 0} {
        lappend failures "$name $direction budget [ps [lindex $worst 0]] ps at [lindex $worst 1]"
      }
    }
    if {[llength $untimed]} {
      say "    untimed: [llength $untimed] ([lrange $untimed 0 4])"
      lappend failures "$name has [llength $untimed] untimed $direction ports"
    }
  }
  say [format "    mean clock arrival %.1f" $mean]
}

# skew on the paths that cross a partition pin: capture less launch arrival, each midway
# between early and late, on the worst path to each endpoint
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set pairs {}
set seen {}
foreach name $instances {
  foreach direction {input output} {
    set ends [find_timing_paths -through $crossing($name,$direction) -path_delay $path_delay \
      -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_property $end startpoint]
      set start_cell [get_full_name [get_property $start instance]]
      set path "[get_full_name $start] [get_full_name [get_property $end endpoint]]"
      if {![dict exists $clock_pin_of $start_cell] || [dict exists $seen $path]} {
        continue
      }
      dict set seen $path 1
      set launch [latency [dict get $clock_pin_of $start_cell]]
      set capture [latency [get_property $end endpoint_clock_pin]]
      set key "[owner [get_full_name $start]] [owner [get_full_name [get_property $end endpoint]]]"
      set skew [expr {$capture - $launch}]
      set slack [get_property $end slack]
      if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 $skew $skew $slack]
      }
      lassign [dict get $pairs $key] paths low high worst
      dict set pairs $key [list [incr paths] [expr {min($low, $skew)}] [expr {max($high, $skew)}] \
        [expr {min($worst, $slack)}]]
    }
  }
}
say ""
say "skew (ps) on the worst $path_delay path to each endpoint across a partition pin, capture less launch"
say [format "  %-10s %-10s %6s %8s %8s %9s" launch capture paths min max slack]
set top_worst {0 -}
foreach key [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $key] paths low high worst
  say [format "  %-10s %-10s %6d %8s %8s %9s" {*}$key $paths [ps $low] [ps $high] [ps $worst]]
  if {"top" in $key} {
    foreach skew [list $low $high] {
      if {abs($skew) > abs([lindex $top_worst 0])} {
        set top_worst [list $skew [join $key " to "]]
      }
    }
  }
}
say "  largest between top and partition registers: [ps [lindex $top_worst 0]] ps ([lindex $top_worst 1])"

# three worst paths of each check, each to an endpoint of its own, for the record
set paths_file [file rootname $report_file]_paths.rpt
set worst_options {-sort_by_slack -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint}
say ""
say "worst paths"
say [format "  %-5s %9s  %s" check slack "startpoint, endpoint"]
foreach {check path_delay} {setup max hold min} {
  foreach end [lrange [find_timing_paths -path_delay $path_delay {*}$worst_options] 0 2] {
    say [format "  %-5s %9s  %s" $check [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]]]
    say [format "  %-5s %9s  %s" "" "" [get_full_name [get_property $end endpoint]]]
  }
}
report_checks -path_delay max {*}$worst_options -format full_clock_expanded -digits 1 > $paths_file
report_checks -path_delay min {*}$worst_options -format full_clock_expanded -digits 1 >> $paths_file

# judgement
foreach {check slack} [list setup $worst_setup hold $worst_hold] {
  if {$slack < 0} {
    lappend failures "$check slack [ps $slack] ps"
  }
}
say ""
say "run time [expr {[clock seconds] - $stage_start}] s"
set summary "setup [ps $worst_setup] ps, hold [ps $worst_hold] ps, worst port margin [ps $worst_margin] ps"
if {[llength $failures]} {
  say "FAIL flat timing $mode $corner: [join $failures {; }]"
} else {
  say "PASS flat timing $mode $corner: $summary"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
