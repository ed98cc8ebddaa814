source flow/settings.tcl

set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)

set_thread_count $common(threads)

read_liberty {*}$common(libs_slow)
read_lef $common(tech_lef) $common(stdcell_lef) {*}$common(macro_lefs)
set_dont_use $common(dont_use)

# the signoff rtl check pairs registers by name, so constant and equal registers stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $common(top) $rtl_files
read_sdc -read_dir /opt/signoff $common(sdc)

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$common(top).v
