source flow/settings.tcl
source eco/eco2_settings.tcl
source flow/clocks.tcl

# the clear's paths on one layout at one corner, from the register's output before the change and from
# the decode after it
set corner $::env(REPORT_CORNER)
set_thread_count $common(threads)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef [file dirname $::env(STAGE_INPUT)]/$corner.spef
set ::clock_tree_built 1
read_sdc $reports(sdc)

set block [ord::get_db_block]
set register_net [$block findNet $eco2(register_net)]
set register {}
foreach iterm [$register_net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set register [$iterm getInst]
  }
}
if {$register eq ""} {
  error "eco2: no driver of $eco2(register_net)"
}
set data_net [[$register findITerm D] getNet]
set decode {}
foreach iterm [$data_net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set decode "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set register_q "[$register getName]/Q"

# Before the change the counters and gates hang on the register's output; after it the register keeps
# only its scan load, and they hang on the decode.
set through [expr {$::env(PATH_STAGE) eq "before" ? $register_q : $decode}]

proc endpoint_class {pin} {
  if {[regexp {SCD$} $pin]} {
    return "scan input"
  }
  if {[regexp {^u_event\.lost_} $pin]} {
    return "LOST counters"
  }
  if {[regexp {gate|clk_gate|GATE$} $pin]} {
    return "clock gate enables"
  }
  if {$pin eq "[get_full_name [get_pins $::register_q]]" || [regexp {lost_clear.*/D$} $pin]} {
    return "clear register"
  }
  return "other"
}

set report [open $::env(PATH_REPORT) w]
puts $report "stage $::env(PATH_STAGE) corner $corner through $through (decode $decode, register [$register getName])"
foreach delay {max min} {
  set worst [dict create]
  set count [dict create]
  foreach path_end [find_timing_paths -through [get_pins $through] -path_delay $delay -group_path_count 1000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [endpoint_class $pin]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $pin]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack pin
    puts $report [format "%s %-20s endpoints %3d worst %7.3f ns at %s" [expr {$delay eq "max" ? "setup" : "hold "}] \
      $class [dict get $count $class] $slack $pin]
  }
}

# the decode's drive against its load
set pin [get_pins $decode]
puts $report [format "decode %s output slew %.3f ns" $decode [get_property $pin slew_max]]
set violators [with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
puts $report "slew, capacitance and fanout violators: [expr {[string trim $text] eq "" ? "none" : "\n$text"}]"
with_output_to_variable text {report_net -digits 4 [$data_net getName]}
puts $report $text
report_checks -through [get_pins $through] -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $::env(PATH_REPORT).setup
report_checks -through [get_pins $through] -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $::env(PATH_REPORT).hold
close $report
