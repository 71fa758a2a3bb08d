source [file join [file dirname [info script]] common.tcl]

read_db $results/place_initial.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# the flop whose data pin the net reaches through buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {$pin eq "A" && [$inst findITerm Y] ne "NULL"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict lappend flops [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {clock members} $flops {
  if {![dict exists $SCAN_CHAINS $clock]} {
    error "[llength $members] scan flops are clocked by '$clock', which has no chain"
  }
}

# A synchronizer's first stage and the flop behind it stay together in a chain,
# so that a chain never ends on a first stage and the first stage feeds nothing else.
set partner {}
foreach inst [concat {*}[dict values $flops]] {
  foreach pattern $SCAN_SYNC_FIRST {
    if {[string match $pattern [$inst getName]]} {
      set second [next_flop [[$inst findITerm QN] getNet]]
      if {$second eq ""} {
        error "synchronizer [$inst getName] feeds no flop"
      }
      dict set partner $inst $second
    }
  }
}
set seconds [dict values $partner]

# the flops of a half band in walking order, in steps of SCAN_BAND away from the start
# end and back again, turning at every step
proc walk_half {units start outward} {
  global band
  set walk {}
  foreach unit $units {
    lassign $unit along across members
    set step [expr {abs($along - $start) / $band}]
    set key [expr {$step % 2 ? -$across : $across}]
    lappend walk [list $step $key $members]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 [expr {$outward ? "-increasing" : "-decreasing"}] $walk]
  set members {}
  foreach step $walk {
    lappend members {*}[lindex $step 2]
  }
  return $members
}

proc pin_centre {bterm axis} {
  set box [$bterm getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains
# Every chain runs along SCAN_AXIS. The flops of a clock are cut across it into bands of
# equal count, one a chain, and each band is walked from the end nearer its scan pins out
# along one half and back along the other, so that the chain begins and ends at its pins.
set die [$block getDieArea]
set band [expr {round($SCAN_BAND * $dbu)}]
set cross [expr {$SCAN_AXIS eq "x" ? "y" : "x"}]
if {$SCAN_AXIS eq "x"} {
  set low [$die xMin]
  set high [$die xMax]
} else {
  set low [$die yMin]
  set high [$die yMax]
}
dict for {clock ports} $SCAN_CHAINS {
  if {![dict exists $flops $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set units {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $seconds} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $partner $inst]} {
      lappend unit [dict get $partner $inst]
    }
    lassign [$inst getLocation] x y
    if {$SCAN_AXIS eq "x"} {
      lappend units [list $x $y $unit]
    } else {
      lappend units [list $y $x $unit]
    }
  }
  set units [lsort -integer -index 1 $units]
  set count [llength $units]
  set chains [llength $ports]

  # bands go to the chains in the order of their pins across the axis
  set order {}
  foreach port $ports {
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_out eq "NULL" || [$block findBTerm "scan_in\[$port\]"] eq "NULL"} {
      error "scan ports of chain $port are missing"
    }
    lappend order [list [pin_centre $scan_out $cross] $port]
  }
  set order [lsort -integer -index 0 $order]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [lindex $order $chain 1]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $units $first $last]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set along [pin_centre $scan_out $SCAN_AXIS]
    set start [expr {$high - $along < $along - $low ? $high : $low}]
    set middle [expr {[llength $members] / 2}]
    set outward [lrange $members 0 [expr {$middle - 1}]]
    set homeward [lrange $members $middle end]
    if {[pin_centre $scan_in $cross] > [lindex $members $middle 1]} {
      lassign [list $homeward $outward] outward homeward
    }
    set walk [concat [walk_half $outward $start 1] [walk_half $homeward $start 0]]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $previous
    }
    foreach inst $walk {
      if {$inst in $seconds} {
        set previous [[$inst findITerm D] getNet]
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # The RTL ties scan_out low through a port buffer, whose input now takes the last flop.
    set tail [$scan_out getNet]
    set driver ""
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
      set input [$driver findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie $tail
      $scan_out disconnect
      $scan_out connect $previous
    }
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$tie getBTerms]]} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
    puts "chain $port on $clock: [llength $walk] flops"
  }
}

write_db $results/scan_stitch.odb
