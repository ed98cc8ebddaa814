source flow/settings.tcl
source flow/clocks.tcl

# one corner a session, on the layout's own extraction
set corner $::env(REPORT_CORNER)
set_thread_count $common(threads)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef [file dirname $::env(STAGE_INPUT)]/$corner.spef
set ::clock_tree_built 1
read_sdc $reports(sdc)

# setup and hold at each memory's enable pin, with the memory's clock lead
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-22s %8s %12s %12s %12s %12s" memory lead_ns setup_ns hold_ns arrival_max arrival_min]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/A_MEN]
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -to $pin -path_delay $delay]
    if {[llength $ends] != 1} {
      error "[$inst getName]/A_MEN: [llength $ends] $delay paths"
    }
    lappend figures [get_property [lindex $ends 0] slack] [get_property [lindex $ends 0] arrival]
  }
  lassign $figures setup arrival_max hold arrival_min
  puts $report [format "%-22s %8.3f %12.3f %12.3f %12.3f %12.3f" [$inst getName] [memory_lead $inst] \
    $setup $hold $arrival_max $arrival_min]
}
close $report
