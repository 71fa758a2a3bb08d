source [file join [file dirname [info script]] common.tcl]

read_db $results/scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails follow the rows of the strip and the channels on M1 and M2 under M5 and M6 straps.
# M7 straps run north over the whole die, the partitions too, and the M8 and M9 mesh over
# them is fed from above, so its M9 straps are the top's supply pins.
set strap_offset [expr {$PDN_STRAP_PITCH / 4}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_STRAP_PITCH -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $PDN_STRAP_PITCH -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $PDN_M7_PITCH -offset [expr {$PDN_M7_PITCH / 4}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $PDN_MESH_PITCH -offset [expr {$PDN_MESH_PITCH / 4}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $PDN_MESH_PITCH -offset [expr {$PDN_MESH_PITCH / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The via arrays take explicit cut pitches, since the default ones above M6 break
# the spacing rules of V6 and of the M8 to M9 vias.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition brings its supplies out as M6 straps, which take vias from the M7 straps over it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {hpcd_slice hpcd_xbar} \
  -halo [lrepeat 4 $PARTITION_HALO]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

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
