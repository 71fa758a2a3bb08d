source flow/asap7.tcl
source $::env(FLOW_SETTINGS)
set results $::env(RESULTS_DIR)

read_db $results/place.odb

# the scan outputs go, as the reference has none
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $results/equiv/in/placed.v
