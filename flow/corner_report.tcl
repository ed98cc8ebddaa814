source $::env(REPORT_SETTINGS)
source flow/clocks.tcl

# one corner a session, with the main mode's constraints, as the sign-off times the layout
set corner $::env(REPORT_CORNER)
set stage_dir $::env(STAGE_DIR)
set_thread_count $common(threads)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $stage_dir/$corner.spef
set ::clock_tree_built 1
read_sdc $reports(sdc)

set report [open $stage_dir/figures_$corner.rpt w]
puts $report [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $report [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $stage_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $stage_dir/hold_$corner.rpt

# memories: clock lead over the registers, worst slack of the paths into and out of each
proc worst_slack {args} {
  with_output_to_variable text {report_checks {*}$args -format end -digits 3}
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no path for report_checks $args"
  }
  return $slack
}

# late arrival of either transition at a pin, from the rising clk edge
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set latest {}
  if {[regexp -line {^\(clk \^\)(.*)$} $text -> values]} {
    foreach {- late} [regexp -all -inline {[rf] [0-9.-]+:([0-9.]+)} $values] {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  if {$latest eq ""} {
    error "no clk arrival at $pin"
  }
  return $latest
}

# A host read granted on the cycle after a datapath read starts before the last access has settled
# unless the clock to read data fits in the period less the setup uncertainty. The macros' Liberty has
# no minimum-period arc, so this is read from the arcs at the routed load, slew and derate.
set access_limit [expr {([info exists ::env(REPORT_ACCESS_PERIOD)] ? $::env(REPORT_ACCESS_PERIOD) \
  : [get_property [get_clocks clk] period]) - $reports(setup_uncertainty)}]

set block [ord::get_db_block]
set report [open $stage_dir/memories_$corner.rpt w]
puts $report [format "%-22s %8s %12s %12s %12s %12s %10s" memory lead_ns input_setup input_hold read_setup read_hold access_ns]
set faults {}
lassign [expr {[info exists lead_window($corner)] ? $lead_window($corner) : {-inf inf}}] lowest highest
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $name/[[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $name/[[$iterm getMTerm] getName]
    }
  }
  set lead [memory_lead $inst]
  set access 0.0
  foreach pin $outputs {
    if {[string match */A_DOUT* $pin]} {
      set access [expr {max($access, [late_arrival $pin] - [late_arrival $name/A_CLK])}]
    }
  }
  puts $report [format "%-22s %8.3f %12s %12s %12s %12s %10.3f" $name $lead \
    [worst_slack -path_delay max -to [get_pins $inputs]] [worst_slack -path_delay min -to [get_pins $inputs]] \
    [worst_slack -path_delay max -through [get_pins $outputs]] [worst_slack -path_delay min -through [get_pins $outputs]] $access]
  if {$corner eq "slow" && $access > $access_limit} {
    lappend faults [format "%s reads out %.3f ns after its clock at the slow corner, over the %.3f ns of a period less uncertainty" \
      $name $access $access_limit]
  }
  if {$lead < $lowest || $lead > $highest} {
    lappend faults [format "%s leads the registers by %.3f ns at the %s corner, outside %.3f to %.3f ns" \
      $name $lead $corner $lowest $highest]
  }
}
close $report

if {$::env(REPORT_WINDOW) && [llength $faults]} {
  foreach fault $faults {
    puts "report: $fault"
  }
  error "report: [llength $faults] memory faults, clock leads outside their window or reads longer than a period"
}
if {$corner eq "slow"} {
  puts [format "report: memory read access limit %.3f ns" $access_limit]
}
