source [file join [file dirname [info script]] common.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEF_FILES $PARTITION_LEF_FILES] {
  read_lef $lef
}
set layout $::env(LAYOUT)
read_def $results/$layout.def

# The viewer leaves out cells under a few pixels, so the layout is drawn four times as
# wide as the picture and scaled down afterwards.
save_image -width 3200 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $results/${layout}_large.png
