set common(top) pregel_tad
set common(threads) 4
set common(site) CoreSite
set common(stdcell_lib_slow) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set common(stdcell_lib_fast) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set common(tech_lef) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set common(stdcell_lef) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set common(sram_dir) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set common(macros) {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set common(platform_dir) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set common(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set common(sdc) constraints/flow.sdc

set synth(sdc) constraints/flow.sdc

set floorplan(utilization) 0.53
set floorplan(aspect) 1.5
set floorplan(halo) 20.0
set floorplan(channel) 170.0
set floorplan(keepout) 250.0
set floorplan(keepout_layers) {Metal1 Metal2 Metal3}
set floorplan(pin_hor_layer) Metal3
set floorplan(pin_ver_layer) Metal2
set floorplan(signal_layers) Metal2-TopMetal1
set floorplan(core_margin_x) 10.08
set floorplan(core_margin_y) 11.34
set floorplan(south_pin_span) 300.0
