source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/clocks.tcl

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $common(sdc)
source flow/rc.tcl
set_routing_layers -signal $common(signal_layers)

set top_layer [lindex [split $common(signal_layers) -] 1]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -top_routing_layer $top_layer \
  -droute_end_iter $droute(end_iteration) -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def

