source flow/settings.tcl
source flow/view_timing.tcl

set_thread_count $common(threads)
set corner $::env(HANDOFF_CORNER)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
require_parasitics [file dirname $::env(STAGE_INPUT)]/$corner.spef

set views $::env(STAGE_DIR)
set mode [handoff_mode]
set suffix [mode_suffix $mode]
file mkdir $views/timing
set held [port_constraints $views/$handoff(name)_$mode.sdc $views/timing/flat${suffix}_$corner.sdc]
read_sdc $views/timing/flat${suffix}_$corner.sdc
set timed [port_timing $views/timing/flat${suffix}_$corner.csv $held]

# clock arrival at the registers on the timed ports' paths
set registers {}
foreach port $timed {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    dict set registers [get_full_name $cell] 1
  }
}
set file [open $views/timing/clocks${suffix}_$corner.csv w]
puts $file "clock,registers,min_ns,mean_ns,max_ns"
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $registers [get_full_name [get_property $pin instance]]]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    error "no port register on [get_name $clock]"
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
  puts $file [format "%s,%d,%.4f,%.4f,%.4f" [get_name $clock] [llength $early] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}
close $file
