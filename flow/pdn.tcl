source [file join [file dirname [info script]] common.tcl]

read_db $results/scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails follow the rows on M1 and M2, and M5 and M6 straps cross the whole block, the SRAMs too.
# The M6 straps are the block's supply pins, which the top's grid reaches from above.
set strap_offset [expr {$PDN_STRAP_PITCH / 4}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {![info exists M5_STRAP_PITCH]} {
  set M5_STRAP_PITCH $PDN_STRAP_PITCH
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $M5_STRAP_PITCH \
  -offset [expr {$M5_STRAP_PITCH / 4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $PDN_STRAP_PITCH -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails
# The SRAMs bring their supplies out as M4 rails. An SRAM is narrower than two strap pitches,
# so the core's M5 straps alone take its current through one or two straps a net. Its own
# M5 straps at a finer pitch carry it from the rails to the M6 straps over it.
if {[llength $MACRO_LEF_FILES]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [lrepeat 4 $MACRO_PLACE_HALO]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $SRAM_STRAP_PITCH \
    -offset [expr {$SRAM_STRAP_PITCH / 4}]
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# every supply pin on its net, every net a connected grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
