source flow/settings.tcl
source flow/libraries.tcl
source $::env(STAGE_HOOKS)

# slow corner alone, as the failing classes are judged there
set_thread_count $::env(CLASS_THREADS)
read_db $::env(STAGE_INPUT)
set ::clock_tree_built [expr {$::env(CLASS_CLOCKS) eq "propagated"}]
read_sdc $common(sdc)
source flow/rc.tcl
set spef [file dirname $::env(STAGE_INPUT)]/slow.spef
if {$::env(CLASS_PARASITICS) eq "spef"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$::env(CLASS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# every endpoint with negative setup slack, its worst path's startpoint and check
set csv [open $::env(STAGE_DIR)/endpoints.csv w]
puts $csv "endpoint,startpoint,group,check,path_delay,slack_ns"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set path [$path_end path]
  puts $csv [format "%s,%s,%s,%s,%d,%.4f" [get_full_name [$path pin]] [get_full_name [[$path start_path] pin]] \
    [$path_end path_group] [$path_end check_role] [$path_end is_path_delay] [expr {[$path_end slack] * 1e9}]]
  incr count
}
close $csv
puts "classes: $count failing endpoints"

# the event port's ready input, whose path sets the event register's load enable and the FIFO pop
report_checks -path_delay max -from [get_ports evt_ready] -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $::env(STAGE_DIR)/evt_ready.rpt
# the worst path into the filter lanes' product and accumulator registers
set lane_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[string match {u_mf_bank.g_template\[*\].product\[*} $plain] || [string match {u_mf_bank.g_template\[*\].accumulator\[*} $plain]} {
    lappend lane_pins $name/D
  }
}
if {![llength $lane_pins]} {
  error "classes: no lane registers in the filter bank"
}
puts "classes: [llength $lane_pins] lane register inputs"
report_checks -path_delay max -to [get_pins $lane_pins] -group_path_count 1 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $::env(STAGE_DIR)/lane.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
  > $::env(STAGE_DIR)/setup.rpt
