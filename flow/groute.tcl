source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/clocks.tcl

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $common(sdc)
source flow/rc.tcl
set_routing_layers -signal $common(signal_layers)
set_dont_use $common(dont_use)
unset_dont_use $cts(hold_cells)

foreach {layer adjustment} $groute(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# rounds of routing and repair, each from a fresh route that clears what the last left over capacity
for {set round 1} {$round <= $groute(rounds)} {incr round} {
  global_route -congestion_report_file $::env(STAGE_DIR)/congestion$round.rpt -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $groute(limit_margin) -cap_margin $groute(limit_margin)
  repair_timing -setup -setup_margin $groute(setup_margin)
  repair_timing -hold -hold_margin $groute(hold_margin)
  repair_design -slew_margin $groute(limit_margin) -cap_margin $groute(limit_margin)
  detailed_placement
  global_route -end_incremental
}

# antennas
repair_antennas $groute(antenna_cell) -ratio_margin $groute(antenna_margin)
check_placement -verbose
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

estimate_parasitics -global_routing
source flow/report.tcl

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
