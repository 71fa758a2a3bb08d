source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $results/synth.v
link_design $design
read_constraints $::env(SDC_FILE)
source $SET_RC_TCL

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell area
# The area counts every plain flop at the size of its scan twin, which replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die is the stated one, and its core must be a whole number of rows and sites.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {round($CORE_MARGIN / $site_width) * $site_width}]
set margin_y [expr {round($CORE_MARGIN / $row_height) * $row_height}]
lassign $DIE_AREA die_left die_bottom die_right die_top
set sites [expr {($die_right - $die_left - 2 * $margin_x) / $site_width}]
set rows [expr {($die_top - $die_bottom - 2 * $margin_y) / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error [format "DIE_AREA {%s} less CORE_MARGIN on each side is %.3f sites by %.3f rows, not whole ones" \
    $DIE_AREA $sites $rows]
}
set sites [expr {round($sites)}]
set rows [expr {round($rows)}]
set core_area [expr {$sites * $site_width * $rows * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "outline: %.3f x %.3f um, core %d rows of %d sites, cells %.1f um2, macros %.1f um2" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $rows $sites $cell_area $macro_area]
puts [format "utilization: %.2f%% of the core (planned %s%%), %.2f%% of the core outside the macros" \
  $utilization $CORE_UTILIZATION $free_utilization]
if {$free_utilization > $CORE_UTILIZATION_MAX} {
  error [format "the cells take %.2f%% of the core outside the macros, over CORE_UTILIZATION_MAX\
    of %s%%, so the netlist does not fit the outline of DIE_AREA {%s}" $free_utilization $CORE_UTILIZATION_MAX $DIE_AREA]
}
initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA \
  -core_area [list [expr {$die_left + $margin_x}] [expr {$die_bottom + $margin_y}] \
    [expr {$die_right - $margin_x}] [expr {$die_top - $margin_y}]]
source $MAKE_TRACKS

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros
# Each SRAM takes an equal share of the south edge. Its pins face east after MY, and a
# channel beside them is kept free of logic. The channel is a soft blockage, so the buffers
# that repair adds later for hold at the SRAM inputs can still go there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set pin_exclusions {}
set tap_halo {}
if {[llength $macros]} {
  set share [expr {($core_right - $core_left) / [llength $macros]}]
  set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
  set tap_halo [list -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO]
}
set index 0
foreach name $macros {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set footprint [expr {$width + $MACRO_PLACE_HALO + $MACRO_PIN_CHANNEL}]
  set x [expr {$core_left + $index * $share + ($share - $footprint) / 2}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $MACRO_ORIENTATION
  odb::dbBox_create $inst $halo $halo $halo $halo

  set box [$inst getBBox]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set channel_left [expr {$right + $MACRO_PLACE_HALO}]
  set channel_right [expr {$channel_left + $MACRO_PIN_CHANNEL}]
  create_blockage -region [list $channel_left $core_bottom $channel_right $top] -soft
  lappend pin_exclusions -exclude [format "bottom:%.3f-%.3f" \
    [expr {$x - $MACRO_PLACE_HALO}] $channel_right]
  incr index
}

# a macro must lie in the core, on the site grid, clear of the others
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
    error "macro $name is off the site grid"
  }
  foreach other $macros {
    set neighbour [[$block findInst $other] getBBox]
    if {$other ne $name && [$box xMin] < [$neighbour xMax] && [$neighbour xMin] < [$box xMax]
        && [$box yMin] < [$neighbour yMax] && [$neighbour yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
}

# pins
place_pin_groups $PIN_GROUPS $pin_exclusions

# taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME {*}$tap_halo

# spare cells
place_spare_clusters

report_design_area
write_db $results/floorplan.odb
