source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEF_FILES] {
  read_lef $lef
}
foreach lib [concat [dict get $CORNER_LIB_FILES $corner] $MACRO_LIB_FILES] {
  read_liberty $lib
}
read_db $results/final.odb

# constraints without port drivers
# A driving cell on the clock port would count into every arc of the view, while the
# parent level drives these pins with its own cells, so the driver lines are left out.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc_file $views/${design}_$corner.sdc
set sdc [open $sdc_file w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $sdc
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef $results/final.spef

# One corner is loaded in each session. With several, every view takes the slow
# corner's clock to output.
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract with the pins as routed and every used layer blocked over the outline
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
