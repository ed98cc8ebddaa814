source flow/settings.tcl

foreach lef [concat [list $common(tech_lef) $common(stdcell_lef)] $common(macro_lefs)] {
  read_lef $lef
}

foreach lib $common(libs_typ) {
  read_liberty $lib
}

if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $common(top)
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted $::env(POWER_SPEF)"
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $common(platform_dir)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated $::env(POWER_DEF)"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set saif [open $::env(POWER_ACTIVITY)]
set header [read $saif 2000]
close $saif
if {![regexp {\(DURATION (\d+)\)} $header -> duration] || ![regexp {\(TIMESCALE (\d+) ?([a-z]+)\)} $header -> scale unit]} {
  error "power: no DURATION or TIMESCALE in $::env(POWER_ACTIVITY)"
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# cell pins without simulated activity, where clock pins take the clock's own
set pins 0
set missing {}
foreach pin [get_pins *] {
  set name [get_full_name $pin]
  if {[string range $name 0 [string last / $name]-1] in $macros} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] ni {saif clock}} {
    lappend missing $name
  }
}

set report $::env(POWER_REPORT)
report_power -digits 6 -format json > $report.groups.json
report_power -digits 6 -format json -instances [get_cells *] > $report.instances.json
report_power -digits 6 > $report

set summary [open $report a]
puts $summary "parasitics $parasitics"
puts $summary "corner [lmap lib [get_libs *] {get_name $lib}]"
puts $summary "constraints $::env(POWER_SDC)"
puts $summary "bench $::env(POWER_BENCH)"
puts $summary "window $duration $scale $unit"
puts $summary "activity [expr {$pins - [llength $missing]}] of $pins pins"
puts $summary "macros [join $macros { }]"
foreach pin [lrange $missing 0 19] {
  puts $summary "no activity $pin"
}
close $summary

if {[llength $missing] > 0.05 * $pins} {
  error "power: [llength $missing] of $pins cell pins have no activity"
}
