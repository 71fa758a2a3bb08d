source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $results/synth.v
link_design $design
read_constraints $::env(SDC_FILE)
source $SET_RC_TCL

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# partition sizes by column and row
set column_width {west 0 centre 0 east 0}
foreach place $PARTITION_PLACES {
  lassign $place name column row orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "partition $name is not a block of the netlist"
  }
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  dict set column_width $column [expr {max($width, [dict get $column_width $column])}]
  dict set size $name [list $width $height]
}
set stack 0.0
foreach column {west east} {
  set height 0.0
  foreach place $PARTITION_PLACES {
    lassign $place name at
    if {$at eq $column} {
      set height [expr {$height + [lindex [dict get $size $name] 1]}]
    }
  }
  set stack [expr {max($stack, $height + $PARTITION_CHANNEL)}]
}

# outline
# The columns and channels set the width, and the 2:1 outline then sets the height. The
# height is a whole number of rows and the width twice it, and what the rounding adds goes
# to the west and east margins. The south strip takes what the partitions leave.
set columns [expr {[dict get $column_width west] + [dict get $column_width centre]
  + [dict get $column_width east] + 2 * $PARTITION_CHANNEL}]
set die_height [expr {ceil(($columns + 2 * $EDGE_MARGIN) * $CORE_ASPECT_RATIO / $row_height) * $row_height}]
set die_width [expr {$die_height / $CORE_ASPECT_RATIO}]
set strip [expr {floor(($die_height - $NORTH_MARGIN - $stack) / $row_height) * $row_height}]
if {$strip < $STRIP_MIN_HEIGHT} {
  error [format "the south strip is %.2f um, under the %.2f um it needs" $strip $STRIP_MIN_HEIGHT]
}
set margin [snap_down $CORE_MARGIN $row_height]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $MAKE_TRACKS
puts [format "outline: %.3f x %.3f um, south strip %.2f um, partitions %.2f um high" \
  $die_width $die_height $strip $stack]

# partitions
# Corners lie on the pitch of the pin layers, so that the partitions' pins stay on the
# top's tracks, and every step rounds down, so that no channel grows.
set tech [[ord::get_db] getTech]
set step_x [expr {double([[$tech findLayer $IO_PLACER_V] getPitchX]) / $dbu}]
set track_x [expr {double([lindex [[$block findTrackGrid [$tech findLayer $IO_PLACER_V]] getGridX] 0]) / $dbu}]
set step_y [expr {double([[$tech findLayer $IO_PLACER_H] getPitchY]) / $dbu}]
set west [snap_down [expr {($die_width - $columns) / 2}] $step_x]
set column_x [dict create west $west]
dict set column_x centre [snap_down [expr {$west + [dict get $column_width west] + $PARTITION_CHANNEL}] $step_x]
dict set column_x east [snap_down [expr {[dict get $column_x centre] + [dict get $column_width centre]
  + $PARTITION_CHANNEL}] $step_x]
set south [snap_down $strip $step_y]
set halo [expr {round($PARTITION_HALO * $dbu)}]
foreach place $PARTITION_PLACES {
  lassign $place name column row orientation
  lassign [dict get $size $name] width height
  set x [dict get $column_x $column]
  if {$column eq "east"} {
    set x [expr {$x + [dict get $column_width east] - $width}]
  }
  # Mirroring moves a pin on the vertical pin layer from x to the far edge less x, so the
  # far edge of a mirrored partition must lie twice the track offset past a track, or the
  # router finds no access to its pins.
  if {$orientation eq "MY"} {
    set far [expr {$x + $width - 2 * $track_x}]
    set x [expr {[snap_down $far $step_x] + 2 * $track_x - $width}]
  }
  switch $row {
    south {set y $south}
    north {set y [snap_down [expr {$south + $stack - $height}] $step_y]}
    middle {set y [snap_down [expr {$south + ($stack - $height) / 2}] $step_y]}
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "%s: %.3f %.3f to %.3f %.3f %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}

# partitions lie in the core, clear of each other, and each faces its nearest neighbour
# across at most one channel
set core [$block getCoreArea]
set channel [expr {round($PARTITION_CHANNEL * $dbu)}]
foreach place $PARTITION_PLACES {
  set name [lindex $place 0]
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "partition $name lies outside the core"
  }
  set nearest {}
  foreach other $PARTITION_PLACES {
    set other [lindex $other 0]
    if {$other eq $name} {
      continue
    }
    set neighbour [[$block findInst $other] getBBox]
    set gap_x [expr {max([$neighbour xMin] - [$box xMax], [$box xMin] - [$neighbour xMax])}]
    set gap_y [expr {max([$neighbour yMin] - [$box yMax], [$box yMin] - [$neighbour yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      error "partitions $name and $other overlap"
    }
    if {$gap_x < 0 || $gap_y < 0} {
      set side [expr {$gap_y < 0 ? ([$neighbour xMin] > [$box xMin] ? "east" : "west")
        : ([$neighbour yMin] > [$box yMin] ? "north" : "south")}]
      set gap [expr {max($gap_x, $gap_y)}]
      if {![dict exists $nearest $side] || $gap < [lindex [dict get $nearest $side] 1]} {
        dict set nearest $side [list $other $gap]
      }
    }
  }
  dict for {side found} $nearest {
    lassign $found other gap
    if {$gap > $channel} {
      error [format "the channel %s of %s is %.3f um wide" $side $name [expr {double($gap) / $dbu}]]
    }
  }
}

# pins
# The pin order places the south pins one by one before the free groups take the rest.
set pin_order [open $PIN_ORDER_FILE]
foreach line [split [read $pin_order] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name edge layer position
  if {[$block findBTerm $name] eq "NULL"} {
    error "$PIN_ORDER_FILE lists $name, which is no port of $design"
  }
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  if {$position < 0 || $position > $length} {
    error "$PIN_ORDER_FILE places $name at $position um, off the $edge edge"
  }
  switch $edge {
    bottom {set location [list $position 0]}
    top {set location [list $position $die_height]}
    left {set location [list 0 $position]}
    right {set location [list $die_width $position]}
    default {error "$PIN_ORDER_FILE gives $name the edge $edge"}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
close $pin_order
place_pin_groups $PIN_GROUPS {}

# taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $PARTITION_HALO -halo_width_y $PARTITION_HALO

# spare cells
place_spare_clusters

# release number ties
# Placement repair merges tie cells whose loads a neighbour can serve. REVISION keeps one tie
# cell per bit, so that a metal-only change can tie any bit the other way.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match "u_ring_node.u_revision.*" [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
if {$revision_ties != 8} {
  error "$revision_ties tie cells of REVISION found, 8 expected"
}

report_design_area
write_db $results/floorplan.odb
