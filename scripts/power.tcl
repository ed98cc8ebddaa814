source flow/settings.tcl

foreach lef [concat [list $common(tech_lef) $common(stdcell_lef)] $common(macro_lefs)] {
  read_lef $lef
}

# typical unless a corner is asked for
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
foreach lib $common(libs_$corner) {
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

# each driven net's load and activity, for the split by net and by clock branch
set scene [sta::cmd_scene]
set nets [open $report.nets.tsv w]
puts $nets "net\tdriver\tcell\tdensity\tduty\torigin\tpin_cap\twire_cap"
foreach pin [get_pins -filter "direction == output" *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  lassign [get_property $pin activity] density duty origin
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  puts $nets [join [list [get_full_name $net] [get_full_name $pin] $cell $density $duty $origin \
    [sta::Net_pin_capacitance $net $scene max] [sta::Net_wire_capacitance $net $scene max]] "\t"]
}
close $nets

# Memories by pin group. The pins outside the group stop toggling but keep their duty, because the
# memories' internal power depends on the levels of A_MEN, A_WEN and A_REN. A_CLK is left alone, since an
# ungated clock pin takes the clock's activity whatever is set. Duties come from the SAIF itself, because
# the activity property rounds them to three places.
set saif [open $::env(POWER_ACTIVITY)]
set text [read $saif]
close $saif
set seconds [expr {$duration * $scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
set time_unit [sta::time_ui_sta 1.0]
set saif_pins {}
foreach macro $macros {
  set start [string first "(INSTANCE [regsub -all {[][/() ]} $macro {\\&}]\n(NET\n" $text]
  if {$start < 0} {
    error "power: $::env(POWER_ACTIVITY) has no pins of $macro"
  }
  set section [string range $text $start [string first "\n)\n" $text $start]]
  foreach {-> pin t1 tc} [regexp -all -inline -line {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $section] {
    dict set saif_pins $macro/[string map {\\ {}} $pin] [list [expr {$tc / $seconds * $time_unit}] [expr {double($t1) / $duration}]]
  }
}
unset text

set memory_pins {}
foreach pin [get_pins -of_objects [get_cells $macros] -filter "direction == input"] {
  set bus [regsub {\[\d+\]$} [get_name $pin] {}]
  if {$bus eq "A_CLK"} continue
  if {![dict exists $saif_pins [get_full_name $pin]]} {
    error "power: $::env(POWER_ACTIVITY) has no activity for [get_full_name $pin]"
  }
  lappend memory_pins [concat [list $pin $bus] [dict get $saif_pins [get_full_name $pin]]]
}
foreach group {all clock address data controls} {
  foreach entry $memory_pins {
    lassign $entry pin bus density duty
    switch $group {
      all {set keep 1}
      clock {set keep 0}
      address {set keep [expr {$bus eq "A_ADDR"}]}
      data {set keep [expr {$bus eq "A_DIN"}]}
      controls {set keep [expr {$bus ni {A_ADDR A_DIN}}]}
    }
    set_power_activity -pins $pin -density [expr {$keep ? $density : 0.0}] -duty $duty
  }
  report_power -digits 6 -format json -instances [get_cells $macros] > $report.memories.$group.json
}

set summary [open $report a]
puts $summary "parasitics $parasitics"
puts $summary "corner [lmap lib [get_libs *] {get_name $lib}]"
puts $summary "constraints $::env(POWER_SDC)"
puts $summary "bench $::env(POWER_BENCH)"
puts $summary "window $duration $scale $unit"
puts $summary "saif $::env(POWER_ACTIVITY) $::env(POWER_SCOPE)"
puts $summary "activity [expr {$pins - [llength $missing]}] of $pins pins"
puts $summary "macros [join $macros { }]"
foreach pin [lrange $missing 0 19] {
  puts $summary "no activity $pin"
}
close $summary

if {[llength $missing] > 0.05 * $pins} {
  error "power: [llength $missing] of $pins cell pins have no activity"
}
