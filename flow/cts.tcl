source [file join [file dirname [info script]] common.tcl]

read_corner_views {slow fast}
read_db $results/place.odb
read_constraints $::env(SDC_FILE)
source $SET_RC_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# input buffers
buffer_inputs
detailed_placement

# SRAM clock gates
# Each SRAM port clock comes from a clock gate of its own. The gates come off the clock before
# the tree is built and go onto its branches after it, because the tree builder would give
# the SRAMs behind them a macro tree of their own, clocked well ahead of the flops.
set sram_gates {}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_CELL} {
    continue
  }
  incr srams
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    dict set sram_gates [$gate getName] [list $clock_pin [$clock_pin getNet] $iterm]
    $clock_pin disconnect
  }
}
if {[dict size $sram_gates] != 2 * $srams} {
  error "expected one clock gate for each SRAM clock pin, found [dict size $sram_gates]"
}

# clock tree
# Clock wires are estimated on M5, where the tree's trunks are routed.
set_wire_rc -clock -layer M5
# A level with setup to spare may build its tree without buffers placed for timing.
set tree_options {}
if {[info exists CTS_NO_TIMING] && $CTS_NO_TIMING} {
  lappend tree_options -no_timing
}
clock_tree_synthesis -max_skew $CTS_MAX_SKEW {*}$tree_options

# SRAM clock gates on the tree
# Each gate takes the clock two levels above the register leaf nearest its SRAM pin, and a
# trunk buffer beside the pin drives the pin from the gate. Gate and buffer stand in for the
# last branch buffer and the leaf. One level higher, the SRAM was clocked 22 ps later than
# in release 1.2 and hold repair added 300 buffers more.
proc buffer_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isClocked]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers && !$others && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $driver [buffer_root $net]]
  }
}

set dbu [$block getDefUnits]

# An SRAM clock pin loads about 25 fF, which the gate's own output stage drives with an edge
# of about 390 ps at the slow corner.
set sram_clock_buffer BUFx12f_ASAP7_75t_R
dict for {name pins} $sram_gates {
  lassign $pins clock_pin root sram_pin
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for $name"
  }
  set branch [[$best findITerm A] getNet]
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $clock_pin connect $branch
  set gate [$clock_pin getInst]
  $gate setLocation $pin_x $pin_y
  insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [get_pins "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts "$name clocked beside [$best getName] from [$branch getName]"
}
detailed_placement

# timing behind the tree
# The constraints are read again, so that the port budgets count from the mean arrival of the tree.
set ::clock_tree_built 1
read_modes {slow fast}
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair at both corners and in both modes
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $results/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $results/cts_timing.rpt
report_stage cts
write_db $results/cts.odb
