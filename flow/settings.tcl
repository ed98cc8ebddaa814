set common(top) pregel_tad
set common(threads) 8
set common(site) CoreSite
set common(platform_dir) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set common(sram_dir) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set common(macros) {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set common(tech_lef) $common(platform_dir)/lef/sg13g2_tech.lef
set common(stdcell_lef) $common(platform_dir)/lef/sg13g2_stdcell.lef
set common(macro_lefs) [list $common(platform_dir)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $common(sram_dir)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
# the platform's copy of the 512x64 Liberty gives the read-data load limit in farads, so both memories take the kit's own files
set common(libs_slow) [list $common(platform_dir)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set common(libs_typ) [list $common(platform_dir)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set common(libs_fast) [list $common(platform_dir)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set common(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set common(signal_layers) Metal2-TopMetal1
set common(sdc) constraints/flow.sdc

set floorplan(utilization) 0.53
set floorplan(aspect) 1.5
# core of the RTL freeze, from the two above, in um
set floorplan(core_size) {1979.52 1319.22}
set floorplan(core_margin_x) 10.08
set floorplan(core_margin_y) 11.34
set floorplan(halo) 20.0
set floorplan(channel) 170.0
# between the two lower harmonic memories, the channel's mouth to the middle band
set floorplan(lower_gap) 40.0
set floorplan(keepout) 250.0
set floorplan(keepout_layers) {Metal1 Metal2 Metal3}
set floorplan(pin_hor_layer) Metal3
set floorplan(pin_ver_layer) Metal2
set floorplan(south_pin_span) 300.0

# floorplan check targets: starting utilization and aspect with their tolerances, the ceiling of cells and
# macros over the core in percent, and the spare clusters that the grid keeps clear of macros and keep-out
set outline(start_utilization) {53.0 1.0}
set outline(aspect) {1.5 0.05}
set outline(placed_utilization) 62.0
set outline(spare_clusters) 22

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
set place(capture_at_pins) 0

# clk registers that see every cycle: synchronizers, strobes and the valid and step state that opens the gates
set checks(ungated_clk) {
  u_reset_sync.first* u_reset_sync.second* u_reg_cdc.u_request_sync.* u_reg_cdc.acknowledge_level*
  u_afe_capture.ecs_strobe* u_afe_capture.rdr_strobe* u_afe_capture.ecs_guard* u_afe_capture.rdr_guard*
  u_wedge_ctrl.strobe* u_wedge_ctrl.track_change* u_asperity.context_delay*
}

# spare cells for metal-only ECOs: clusters on a grid over the core, inputs on tie cells
set spares(columns) 6
set spares(rows) 6
# a site nearer than this to a halo moves to the middle of its free span
set spares(clearance) 30.0
set spares(reach) 30.0
# sites beside the grid's, from the core's lower left corner, in um
set spares(added_sites) {}
set spares(cells) {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_dfrbp_1}
set spares(tie_cell) sg13g2_tielo
set spares(tie_fanout) 8

set cts(clock_ports) {clk reg_clk}

# unit gates: the pin gates take their enables straight from the pins and stay beside them, the rest
# gather in a cluster beside the root (offset x and y in um, columns, pitch in um)
set cts(pin_gates) {u_afe_capture.u_ecs_gate.u_cell u_afe_capture.u_rdr_gate.u_cell u_wedge_ctrl.u_index_gate.u_cell}
set cts(local_gates) {}
set cts(gate_cluster) {0.0 40.0 6 8.0}
set cts(port_buffer) sg13g2_buf_4
set cts(port_diode) sg13g2_antennanp
set cts(buffered_clock_ports) {}
set cts(clock_port_buffer) sg13g2_buf_8
set cts(cluster_size) 8
# A gated branch with few registers spread over the die (a register word read by several units) got
# leaves that spanned 550 um, whose far pins saw 236 ps at typical whatever their driver. A bound of
# 100 um took the 120 MHz trunk from 23 to 41 cells.
set cts(cluster_diameter) 200
set cts(max_slew) 0.2
set cts(max_skew) 0.2
# clock buffers are sized after the tree for this slew at placement parasitics, 10% under the tree's aim,
# since routed wires slow the clock edges by about as much
set cts(slew_aim) 0.18
set cts(trunk_sizes) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# mean clk arrival at the port registers of release 1.0 at this stage (slow, placement parasitics)
set cts(register_arrival) 2.18
set cts(register_arrival_tolerance) 0.05
set cts(register_delay_cell) sg13g2_buf_2
set cts(register_split_cell) sg13g2_buf_4
set cts(register_delay_limit) 10

# memory clock branch behind its gate, leading the register tree at the slow corner
set cts(memory_gate) u_memory_gate.u_cell
set cts(memory_root) sg13g2_buf_16
set cts(memory_slew) 0.1
# Aimed high, because the fast corner's floor binds: an aim of 1.3 ns left 0.44 ns at the fast corner
# after the port-arrival trim, against a floor of 0.41 ns.
set cts(memory_lead) 1.5
set cts(memory_lead_tolerance) 0.2
set cts(memory_delay_cell) sg13g2_dlygate4sd1_1
set cts(memory_delay_limit) 4

# the delay cells, barred in synthesis with the latches, serve hold repair
set cts(hold_cells) {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# percent of the slew and load limits kept in hand for the spread of extracted capacitance
set cts(limit_margin) 15
set cts(setup_margin) 0.1
set cts(hold_margin) 0.1

# global-route capacity kept back per layer, lightest above Metal3
set groute(adjustments) {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set groute(rounds) 3
set groute(limit_margin) 15
set groute(setup_margin) 0.1
set groute(hold_margin) 0.08
set groute(antenna_cell) sg13g2_antennanp
set groute(antenna_margin) 10

set droute(end_iteration) 64

# the kit's rules are nominal, and its other rule sets spread the capacitance by about 12% either way
set extract(rules) $common(platform_dir)/rcx_patterns.rules
set extract(spread) {slow 1.12 typ 1.0 fast 0.88}

# plain fill cells only, since the decap cells break Metal1 spacing (M1.b) beside routed wires
set final(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final(layout_tech) $common(platform_dir)/sg13g2.lyt
set final(cell_gds) [list $common(platform_dir)/gds/sg13g2_stdcell.gds $common(platform_dir)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $common(sram_dir)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds]

# release 1.0's mean clock arrival at the port registers of each clk interface, slow corner, sign-off
# extraction, against which the tree and ECO stages report each interface
set port_clock(arrival) {afe 2.333 heater 2.299 servo 2.246 evt 2.353}

set eco(limit_margin) 10
set eco(setup_margin) 0.05
set eco(hold_margin) 0.05
# clock slew aim at the slow corner on the final stage's extraction, which the sign-off's 150 ps at
# typical allows with margin
set eco(clock_slew) 0.2

# the views' files and libraries carry the level's name, and the cell keeps the RTL top's
set handoff(name) $common(top)
set handoff(modes) {func shift}
set handoff(sdc) {func constraints/func.sdc shift constraints/shift.sdc}
set handoff(corners) {slow typ fast}

# timing reports of the routed stages, one corner a session
set reports(sdc) constraints/func.sdc
set reports(setup_uncertainty) 0.25

# memory clock lead on extracted wires, 0.1 ns inside the window that the memories' input hold and setup
# and the read path give at 8.333 ns (0.95 to 4.15 ns slow, 0.41 to 2.10 ns fast)
set lead_window(slow) {1.05 4.05}
set lead_window(fast) {0.51 2.00}

# a speed grade's level changes some of these in a file of its own
if {[info exists ::env(FLOW_LEVEL)] && [file exists flow/$::env(FLOW_LEVEL).tcl]} {
  source flow/$::env(FLOW_LEVEL).tcl
}
