source [file join [file dirname [info script]] common.tcl]

read_db $results/floorplan.odb
set block [ord::get_db_block]

# scan flops
# The twin has more pins, so each flop is made anew under its own name with the same nets.
# Its enable goes to scan_en. Until the chains are stitched by location after the first
# placement, its scan input shares the net of its data input, which keeps it timed and
# pulls the placement nowhere.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin ne ""} {
    lappend flops [list [$inst getName] $twin]
  }
}
foreach flop $flops {
  lassign $flop name twin
  set inst [$block findInst $name]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets D]
}
puts "scan flops: [llength $flops]"

# the floorplan with its final flops, against which the utilization target is held
write_def $results/floorplan.def
write_db $results/scan_swap.odb
