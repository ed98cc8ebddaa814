source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(STAGE_INPUT)
read_sdc $common(sdc)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
  -offset $pdn(strap_offset)
add_pdn_stripe -grid core -layer $pdn(pin_layer) -width $pdn(pin_width) -pitch $pdn(pin_pitch) \
  -offset $pdn(pin_offset) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pdn(strap_layer)]
add_pdn_connect -grid core -layers [list $pdn(strap_layer) $pdn(pin_layer)]

# the memories take their supplies on Metal4, so stripes over each one reach them
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer $pdn(macro_layer) -width $pdn(macro_width) -pitch $pdn(macro_pitch) \
  -offset $pdn(macro_offset)
add_pdn_connect -grid memories -layers [list Metal4 $pdn(macro_layer)]
add_pdn_connect -grid memories -layers [list $pdn(macro_layer) $pdn(strap_layer)]

pdngen -failed_via_report $::env(STAGE_DIR)/failed_vias.rpt
if {[file exists $::env(STAGE_DIR)/failed_vias.rpt]} {
  error "pdn: vias could not be made, see failed_vias.rpt"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(STAGE_DIR)/$net.rpt
}

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
