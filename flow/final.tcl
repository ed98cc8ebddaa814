source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/clocks.tcl

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $common(sdc)
source flow/rc.tcl
set_routing_layers -signal $common(signal_layers)

filler_placement $final(fill_cells)
global_connect
check_placement -verbose

set faults {}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_DIR)/$net.rpt
}
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $::env(STAGE_DIR)/drc.rpt
if {[file size $::env(STAGE_DIR)/drc.rpt]} {
  lappend faults "rule violations in drc.rpt"
}

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
write_verilog $::env(STAGE_DIR)/$common(top).v

if {[llength $faults]} {
  foreach fault $faults {
    puts "final: $fault"
  }
  error "final: [llength $faults] faults"
}
