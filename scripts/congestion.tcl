source flow/settings.tcl
source flow/corners.tcl

read_db $::env(STAGE_INPUT)
set_routing_layers -signal $common(signal_layers)
foreach {layer adjustment} $groute(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# overflow by layer and the congested edges, on the stage's placement
global_route -verbose -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
