source flow/settings.tcl
source flow/view_timing.tcl

foreach lef [concat [list $common(tech_lef) $common(stdcell_lef)] $common(macro_lefs)] {
  read_lef $lef
}

# one corner and mode a session, since the timer mixes corners that are loaded together
set corner $::env(SLEW_CORNER)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}

read_def $::env(SLEW_DEF)
require_parasitics $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock slew: [get_name $clock] is an ideal clock after $::env(SLEW_SDC)"
  }
}

# register, gate and memory clock pins
set pins [all_registers -clock_pins]
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
if {[llength $gates]} {
  lappend pins {*}[get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
}
set memories [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $memories]} {
  lappend pins {*}[get_pins -of_objects $memories -filter "lib_pin_name == A_CLK"]
}

# A pin that no clock reaches in this mode, such as a spare flop's or a memory's in shift, is listed
# without a clock and left out of the worst.
set rows {}
set seen {}
set clocked 0
set worst {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1

  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set transition [expr {$rise >= $fall ? "rise" : "fall"}]
  set slew [expr {1000.0 * max($rise, $fall)}]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  lappend rows [format "\"%s\",%s,%s,%.2f" [string map {\" \"\"} $name] [join $clocks " "] $transition $slew]

  if {[llength $clocks]} {
    incr clocked
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list $name $slew $transition]
    }
  }
}
if {$clocked == 0} {
  error "clock slew: no clocked pin among [dict size $seen] register, gate and memory clock pins"
}

set csv [open $::env(SLEW_CSV).new w]
puts $csv "pin,clock,transition,slew_ps"
puts $csv [join $rows \n]
close $csv
file rename -force $::env(SLEW_CSV).new $::env(SLEW_CSV)

puts [format "clock slew: %s %s, %d of %d pins clocked, worst %.2f ps (%s) at %s" $corner $::env(SLEW_SDC) \
  $clocked [dict size $seen] [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
report_clock_skew -digits 4
