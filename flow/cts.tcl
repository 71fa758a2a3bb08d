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

# SRAM clock pins
# The SRAMs come off the clock before the tree is built and go onto its leaves after it,
# because the tree builder would give them a macro tree of their own, clocked well ahead
# of the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_CELL} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clocks [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# clock tree
# Clock wires are estimated on M5, where the tree's trunks are routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew $CTS_MAX_SKEW

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside the leaf nearest its clock pins, driven from the
# same branch. Its two clock pins and their wire, hung on the leaf itself, slowed the edges
# of that leaf's registers past the slew limit.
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

# The two clock pins of an SRAM load about 50 fF, six times a leaf's registers, so its buffer
# is a trunk cell. A copy of the leaf's own cell gave the pins a 120 ps edge at the slow corner
# and clocked the SRAM 40 to 60 ps after its registers, which hold repair then paid for with
# buffers on its write pins.
set sram_clock_buffer BUFx12f_ASAP7_75t_R
dict for {name pins} $macro_clocks {
  lassign [lindex $pins 0] iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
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
  set loads {}
  foreach pin $pins {
    lassign $pin iterm
    $iterm connect $branch
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts "$name clocked beside [$best getName] from [$branch getName]"
}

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
