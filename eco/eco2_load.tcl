source flow/settings.tcl

set stage_dir $::env(STAGE_DIR)
set_thread_count $common(threads)
read_lef $common(tech_lef)
read_lef $common(stdcell_lef)
foreach lef $common(macro_lefs) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set faults {}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/$net.rpt
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $stage_dir/drc.rpt
if {[file size $stage_dir/drc.rpt]} {
  lappend faults "rule violations in drc.rpt"
}

write_db $stage_dir/$common(top).odb
write_def $stage_dir/$common(top).def
write_verilog $stage_dir/$common(top).v

if {[llength $faults]} {
  foreach fault $faults {
    puts "eco2: $fault"
  }
  error "eco2: [llength $faults] faults"
}
