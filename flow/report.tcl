set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)

# figures
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $stage_dir/figures.rpt w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach corner {slow fast} {
  puts $report [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $report [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
  puts $report [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
}
close $report

# paths, clocks and limits
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $stage_dir/hold_$corner.rpt
}
report_clock_latency > $stage_dir/clocks.rpt
report_clock_skew >> $stage_dir/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

# memories: clock lead over the registers, worst hold at the inputs, inputs behind added buffers
set report [open $stage_dir/memories.rpt w]
puts $report [format "%-22s %10s %10s %10s %10s %9s" memory lead_slow lead_fast hold_slow hold_fast buffered]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs {}
  set buffered 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK" || $net eq "NULL"} continue
    lappend inputs [$inst getName]/[[$iterm getMTerm] getName]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [get_property [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0] is_buffer]} {
        incr buffered
      }
    }
  }
  set row [list [$inst getName]]
  foreach corner {slow fast} {
    lappend row [format %.3f [memory_lead $inst $corner]]
  }
  foreach corner {slow fast} {
    with_output_to_variable text {report_checks -path_delay min -to [get_pins $inputs] -scenes $corner -format end -digits 3}
    lappend row [expr {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack] ? $slack : "none"}]
  }
  lappend row $buffered
  puts $report [format "%-22s %10s %10s %10s %10s %9s" {*}$row]
}
close $report
