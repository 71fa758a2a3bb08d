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

# netlist, parasitics and constraints of each level, from the build or from a hand-off folder
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : ""}]
foreach level [concat $partitions $design] {
  if {$views eq ""} {
    set sdc [file join [file dirname $::env(SDC_FILE)] $level.sdc]
    dict set inputs $level [list $build/$level/final.v $build/$level/final.spef $sdc]
  } else {
    dict set inputs $level [list $views/$level/$level.v $views/$level/$level.spef $views/$level/${level}_$mode.sdc]
  }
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
  foreach file [dict get $inputs $level] {
    if {![file exists $file]} {
      error "$file is missing"
    }
    say [format "  %-40s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
  }
  read_verilog [lindex [dict get $inputs $level] 0]
}
if {![link_design -no_black_boxes $design]} {
  error "$design does not link: a cell has no Liberty view"
}

# parasitics of the top and of each partition instance
read_spef [lindex [dict get $inputs $design] 1]
foreach instance $instances {
  set module [get_property [get_cells $instance] ref_name]
  if {$module ni $partitions} {
    error "$instance is a $module, not one of the partitions $partitions"
  }
  dict set module_of $instance $module
  read_spef -path $instance [lindex [dict get $inputs $module] 1]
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
read_constraints [lindex [dict get $inputs $design] 2]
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

# the level's own routed figures at this corner and mode, which a hand-off folder does not hold
proc own_figures {level} {
  set figures {}
  set file $::build/$level/final.figures
  if {$::views eq "" && [file exists $file]} {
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

# Port budgets as each partition's constraints set them, counted from the mean clock arrival L
# at the partition's registers (midway between early and late, like sign-off's at_mean_arrival).
# With the late and early delays B and b of a port group, period T and the uncertainties U of
# the partition's constraints:
#   input, late      arrival at the pin <= L + B
#   input, early     arrival at the pin >= L + b
#   output, late     arrival at the pin <= T + L - B - U_setup
#   output, early    arrival at the pin >= L + U_hold - b
# The partition keeps T - B - U_setup between its pin and its port register. An input is
# taken at the cells that it reaches first inside the partition, and an output at the cell
# that drives it, so both include the top's wire and neither the pin's own stub.

# The constraints are evaluated in an interpreter of their own, in which the timing commands
# only record their ports and figures. Files that they source are skipped, so at_mean_arrival
# stands for its clock alone.
proc read_budgets {file} {
  set reader [interp create]
  interp eval $reader [list set ::SIGNOFF_MODE $::mode]
  interp eval $reader {
    foreach name {periods clock_ports uncertainties delays excepted held} {
      set ::$name {}
    }
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} {return $patterns}
    proc get_clocks {names} {return $names}
    proc at_mean_arrival {clock} {list -clock $clock}

    # options with their values, the other words under rest
    proc parse {words} {
      set parsed {rest {}}
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-name -period -waveform -clock -reference_pin -from -to -through}} {
          dict set parsed $word [lindex $words [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
          dict set parsed $word 1
        } else {
          dict lappend parsed rest $word
        }
      }
      return $parsed
    }

    proc create_clock {args} {
      set parsed [parse $args]
      set ports [lindex [dict get $parsed rest] 0]
      set name [expr {[dict exists $parsed -name] ? [dict get $parsed -name] : [lindex $ports 0]}]
      dict set ::periods $name [dict get $parsed -period]
      lappend ::clock_ports {*}$ports
    }

    proc set_clock_uncertainty {args} {
      set parsed [parse $args]
      lassign [dict get $parsed rest] value clocks
      set both [expr {![dict exists $parsed -setup] && ![dict exists $parsed -hold]}]
      foreach check {setup hold} {
        if {$both || [dict exists $parsed -$check]} {
          foreach clock $clocks {
            dict set ::uncertainties $clock $check $value
          }
        }
      }
    }

    proc port_delay {direction words} {
      set parsed [parse $words]
      lassign [dict get $parsed rest] value ports
      set key [list $direction $ports]
      dict set ::delays $key clock [expr {[dict exists $parsed -clock] ? [dict get $parsed -clock] : ""}]
      set both [expr {![dict exists $parsed -max] && ![dict exists $parsed -min]}]
      foreach bound {max min} {
        if {$both || [dict exists $parsed -$bound]} {
          dict set ::delays $key $bound $value
        }
      }
    }
    proc set_input_delay {args} {port_delay input $args}
    proc set_output_delay {args} {port_delay output $args}

    proc exception {words} {
      set parsed [parse $words]
      if {[dict exists $parsed -from]} {
        lappend ::excepted {*}[dict get $parsed -from]
      }
    }
    proc set_max_delay {args} {exception $args}
    proc set_min_delay {args} {exception $args}
    proc set_false_path {args} {exception $args}
    proc set_multicycle_path {args} {exception $args}

    proc set_case_analysis {value ports} {
      lappend ::held {*}$ports
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {interp eval $reader $text} message]} {
    error "$file: $message"
  }
  set budgets [interp eval $reader {
    dict create periods $::periods clock_ports $::clock_ports uncertainties $::uncertainties \
      delays $::delays excepted $::excepted held $::held
  }]
  interp delete $reader
  return $budgets
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the scan ports, which the specification leaves unregistered
set unregistered {scan_in* scan_out*}

set failures {}
set worst_margin Inf
set budgets_of {}
say ""
say "port budgets (ps) of each partition's constraints; inside is the period less the budget and the setup uncertainty"
say [format "  %-10s %-3s %-8s %5s %7s %7s %8s %-22s %8s %-22s %s" \
  instance dir clock ports budget inside late port early port group]
foreach name $instances {
  set module [dict get $module_of $name]
  if {![dict exists $budgets_of $module]} {
    dict set budgets_of $module [read_budgets [lindex [dict get $inputs $module] 2]]
  }
  set budgets [dict get $budgets_of $module]
  set groups [dict get $budgets delays]
  set skipped [concat [dict get $budgets clock_ports] [dict get $budgets held] [dict get $budgets excepted] $unregistered]

  # A pin belongs to the last group of its direction that names it, since a later delay on a
  # port replaces an earlier one.
  set members {}
  set unbudgeted {}
  foreach pin [get_pins $name/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {[matches $skipped $port]} {
      continue
    }
    set found {}
    foreach key [dict keys $groups] {
      lassign $key group_direction patterns
      if {$group_direction eq $direction && [matches $patterns $port]} {
        set found $key
      }
    }
    if {$found eq ""} {
      lappend unbudgeted $port
    } else {
      dict lappend members $found $pin
    }
  }
  if {[llength $unbudgeted]} {
    lappend failures "$name has [llength $unbudgeted] ports without a budget ([lrange $unbudgeted 0 4])"
  }

  set crossing($name,input) {}
  set crossing($name,output) {}
  set means {}
  foreach key [dict keys $groups] {
    if {![dict exists $members $key]} {
      continue
    }
    lassign $key direction patterns
    set group [dict get $groups $key]
    set clock_name [dict get $group clock]
    if {![dict exists $group max] || ![dict exists $group min]} {
      lappend failures "$name $direction group $patterns has no late or no early delay"
      continue
    }
    if {![dict exists $budgets periods $clock_name] || ![dict exists $arrivals $clock_name,$name,flops]} {
      lappend failures "$name $direction group $patterns counts from clock '$clock_name', which does not clock $name"
      continue
    }
    set period [dict get $budgets periods $clock_name]
    set top_period [get_property [get_clocks $clock_name] period]
    if {abs($period - $top_period) > 0.5} {
      lappend failures "$module takes $clock_name at a period of $period ps, the top at $top_period ps"
    }
    foreach check {setup hold} {
      set ${check}_uncertainty 0
      if {[dict exists $budgets uncertainties $clock_name $check]} {
        set ${check}_uncertainty [dict get $budgets uncertainties $clock_name $check]
      }
    }
    set budget [dict get $group max]
    if {[info exists ::env(FLAT_BUDGET_NS)] && $::env(FLAT_BUDGET_NS) ne ""} {
      set budget [expr {1000 * $::env(FLAT_BUDGET_NS)}]
    }
    set early_budget [dict get $group min]
    set middles [dict get $arrivals $clock_name,$name,flops]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    dict set means $clock_name $mean

    set late_worst {Inf -}
    set early_worst {Inf -}
    set untimed {}
    set count 0
    foreach pin [dict get $members $key] {
      set port [get_property $pin name]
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
        set early_margin [expr {$early - $mean - $early_budget}]
      } else {
        set late_margin [expr {$period + $mean - $budget - $setup_uncertainty - $late}]
        set early_margin [expr {$early - $mean - $hold_uncertainty + $early_budget}]
      }
      if {$late_margin < [lindex $late_worst 0]} {
        set late_worst [list $late_margin $port]
      }
      if {$early_margin < [lindex $early_worst 0]} {
        set early_worst [list $early_margin $port]
      }
    }
    set inside [expr {$period - $budget - $setup_uncertainty}]
    say [format "  %-10s %-3s %-8s %5d %7.1f %7.1f %8s %-22s %8s %-22s %s" \
      $name [expr {$direction eq "input" ? "in" : "out"}] $clock_name $count $budget $inside \
      [ps [lindex $late_worst 0]] [lindex $late_worst 1] [ps [lindex $early_worst 0]] [lindex $early_worst 1] $patterns]
    foreach worst [list $late_worst $early_worst] {
      if {$count} {
        set worst_margin [expr {min($worst_margin, [lindex $worst 0])}]
      }
      if {$count && [lindex $worst 0] < 0} {
        lappend failures "$name $direction group $patterns budget [ps [lindex $worst 0]] ps at [lindex $worst 1]"
      }
    }
    if {[llength $untimed]} {
      say "    untimed: [llength $untimed] ([lrange $untimed 0 4])"
      lappend failures "$name has [llength $untimed] untimed $direction ports in group $patterns"
    }
  }
  foreach direction {input output} {
    if {![llength $crossing($name,$direction)]} {
      error "$name has no timed $direction port"
    }
  }
  dict for {clock_name mean} $means {
    say [format "    mean %s arrival %.1f" $clock_name $mean]
  }
}
dict for {module budgets} $budgets_of {
  set skipped [lsort -unique [concat [dict get $budgets clock_ports] [dict get $budgets held] [dict get $budgets excepted]]]
  say "  $module holds no budget on its clock, case analysis and exception ports ($skipped), nor on $unregistered"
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
