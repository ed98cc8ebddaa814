set common(top) pregel_tad
set common(threads) 4
set common(site) CoreSite
set common(platform_dir) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set common(sram_dir) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set common(macros) {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set common(tech_lef) $common(platform_dir)/lef/sg13g2_tech.lef
set common(stdcell_lef) $common(platform_dir)/lef/sg13g2_stdcell.lef
set common(macro_lefs) [list $common(platform_dir)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $common(sram_dir)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set common(libs_slow) [list $common(platform_dir)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $common(platform_dir)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set common(libs_fast) [list $common(platform_dir)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $common(platform_dir)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set common(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set common(signal_layers) Metal2-TopMetal1
set common(sdc) constraints/flow.sdc

set floorplan(utilization) 0.53
set floorplan(aspect) 1.5
set floorplan(core_margin_x) 10.08
set floorplan(core_margin_y) 11.34
set floorplan(halo) 20.0
set floorplan(channel) 170.0
set floorplan(keepout) 250.0
set floorplan(keepout_layers) {Metal1 Metal2 Metal3}
set floorplan(pin_hor_layer) Metal3
set floorplan(pin_ver_layer) Metal2
set floorplan(south_pin_span) 300.0

set scan(swap) {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan(enable) scan_en
set scan(clk_chains) 7
set scan(reg_clk_chain) 7
set scan(band) 50.0

set pdn(rail_width) 0.44
set pdn(strap_layer) TopMetal1
set pdn(strap_width) 3.0
set pdn(strap_pitch) 60.0
set pdn(strap_offset) 15.0
set pdn(pin_layer) TopMetal2
set pdn(pin_width) 6.0
set pdn(pin_pitch) 80.0
set pdn(pin_offset) 20.0
set pdn(macro_layer) Metal5
set pdn(macro_width) 2.0
set pdn(macro_pitch) 20.0
set pdn(macro_offset) 5.0

set place(density) 0.62
set place(timing_driven) 1

# clk registers that see every cycle: synchronizers, strobes and the valid and step state that opens the gates
set checks(ungated_clk) {
  u_reset_sync.first* u_reset_sync.second* u_reg_cdc.u_request_sync.* u_reg_cdc.acknowledge_level*
  u_afe_capture.ecs_strobe* u_afe_capture.rdr_strobe* u_afe_capture.ecs_guard* u_afe_capture.rdr_guard*
  u_wedge_ctrl.strobe* u_wedge_ctrl.track_change* u_wedge_ctrl.wedge_close* u_wedge_ctrl.rev_eval*
  u_wedge_ctrl.decision* u_wedge_ctrl.contact* u_wedge_ctrl.anomaly_count* u_wedge_ctrl.anomaly_valid*
  u_baseline.ecs_stage* u_baseline.rdr_stage* u_baseline.rdr_res_valid* u_baseline.update_stage*
  u_baseline.exc_boundary* u_baseline.square_boundary* u_baseline.sum_boundary*
  u_asperity.flag_stage* u_asperity.threshold_load* u_asperity.asp_valid* u_asperity.context_delay*
  u_regs.asp_cfg_write* u_regs.cmd_start* u_regs.cmd_abort* u_regs.lost_clear* u_regs.write_clear_harm* u_regs.write_clear_reader*
  u_event.evt_valid* u_event.arise_valid* u_event.holding*
}
