source flow/settings.tcl
source flow/view_timing.tcl

set_thread_count $::env(ARRIVAL_THREADS)
set corner $::env(ARRIVAL_CORNER)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
require_parasitics [file dirname $::env(STAGE_INPUT)]/$corner.spef
set ::clock_tree_built 1
read_sdc $reports(sdc)
set_propagated_clock [all_clocks]

source flow/port_registers.tcl
register_pins

set figures [open $::env(STAGE_DIR)/port_arrival_$corner.csv w]
puts $figures "corner,interface,clock,ports,registers,min_ns,mean_ns,max_ns,unregistered"
set details [open $::env(STAGE_DIR)/port_registers_$corner.csv w]
puts $details "interface,port,register,clock,early_ns,late_ns"
foreach {interface patterns} $port_interfaces {
  set registers [dict create]
  set ports [get_ports $patterns]
  lassign [interface_registers $interface] found unregistered
  foreach {name cell} $found {
    if {![dict exists $clock_pins $cell]} {
      error "$name reaches $cell, which is no rising-edge register of a clock"
    }
    set pin [dict get $clock_pins $cell pin]
    set clock [dict get $clock_pins $cell clock]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $details [format "%s,%s,%s,%s,%.4f,%.4f" $interface $name $cell $clock $early $late]
    dict set registers $clock $cell [list $early $late]
  }
  if {![dict size $registers]} {
    error "no port register on interface $interface at the $corner corner"
  }

  # a register shared by two ports counts once
  dict for {clock cells} $registers {
    set early [lmap times [dict values $cells] {lindex $times 0}]
    set late [lmap times [dict values $cells] {lindex $times 1}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts $figures [format "%s,%s,%s,%d,%d,%.4f,%.4f,%.4f,%s" $corner $interface $clock [llength $ports] \
      [llength $early] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] [join $unregistered " "]]
  }
}
close $details
close $figures
