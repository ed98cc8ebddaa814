source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(STAGE_INPUT)
read_sdc $common(sdc)
source $common(platform_dir)/setRC.tcl
set_dont_use $common(dont_use)
set_routing_layers -signal $common(signal_layers)

detailed_placement
check_placement -verbose

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set faults {}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_DIR)/$net.rpt
}

# constraints
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend faults "unconstrained endpoints"
}

# figures
estimate_parasitics -placement
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $::env(STAGE_DIR)/figures.rpt w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(STAGE_DIR)/hold.rpt

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
write_verilog $::env(STAGE_DIR)/$common(top).v

if {[llength $faults]} {
  foreach fault $faults {
    puts "dplace: $fault"
  }
  error "dplace: [llength $faults] faults"
}
