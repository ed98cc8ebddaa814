# the 1,024-wedge derivative: the 120 MHz level's constraints and flow with 1,024-word memories

# the kit's own views of both memories, as the 512x32 takes at the other levels
set common(macros) {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
set common(macro_lefs) [list $common(sram_dir)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $common(sram_dir)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef]
set common(libs_slow) [list $common(platform_dir)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]
set common(libs_typ) [list $common(platform_dir)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib]
set common(libs_fast) [list $common(platform_dir)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib $common(sram_dir)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib]
set final(cell_gds) [list $common(platform_dir)/gds/sg13g2_stdcell.gds $common(sram_dir)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $common(sram_dir)/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds]

# core of the first synthesis at 53% and 1.5:1, in um
set floorplan(core_size) {2438.40 1625.40}

# the spare grid's six rows fall on the taller macros less often, so 24 clusters stay clear of them
set outline(spare_clusters) 24

set handoff(name) pregel_tad_w1024

# memory clock lead, 0.1 ns inside the window of the 1,024-word macros (0.95 to 4.15 ns slow, 0.41 to 2.42 ns
# fast), whose later read data raises the read path's hold bound at the fast corner
set lead_window(slow) {1.05 4.05}
set lead_window(fast) {0.51 2.32}
