source flow/settings.tcl
source flow/clocks.tcl

# the memories at a placed stage with its clock tree, one corner a session, on placement parasitics
set corner $::env(REPORT_CORNER)
set out_dir $::env(STAGE_DIR)
set_thread_count $common(threads)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $reports(sdc)
estimate_parasitics -placement

proc worst_slack {args} {
  with_output_to_variable text {report_checks {*}$args -format end -digits 3}
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no path for report_checks $args"
  }
  return $slack
}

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

# read path slack of a memory against the clock to read data's bound: the period less the setup
# uncertainty, with the lead added
set period [get_property [get_clocks clk] period]
set report [open $out_dir/memories_$corner.rpt w]
puts $report [format "%-22s %8s %12s %12s %12s %12s %10s %10s" memory lead_ns input_setup input_hold read_setup read_hold access_ns access_bound]
set block [ord::get_db_block]
set faults {}
set wires {}
lassign $lead_window($corner) lowest highest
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

  # read wires as the half perimeter of each read-data net's pins, the shortest route it can take
  set dbu [$block getDbUnitsPerMicron]
  set longest 0.0
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach pin [[$iterm getNet] getITerms] {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[[$pin getInst] getBBox] getCenter] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set longest [expr {max($longest, $length)}]
    set total [expr {$total + $length}]
    incr count
  }
  lappend wires [format "%-22s %6d %10.1f %10.1f" $name $count [expr {$total / $count}] $longest]
  set access 0.0
  foreach pin $outputs {
    if {[string match */A_DOUT* $pin]} {
      set access [expr {max($access, [late_arrival $pin] - [late_arrival $name/A_CLK])}]
    }
  }
  puts $report [format "%-22s %8.3f %12s %12s %12s %12s %10.3f %10.3f" $name $lead \
    [worst_slack -path_delay max -to [get_pins $inputs]] [worst_slack -path_delay min -to [get_pins $inputs]] \
    [worst_slack -path_delay max -through [get_pins $outputs]] [worst_slack -path_delay min -through [get_pins $outputs]] \
    $access [expr {$period - $reports(setup_uncertainty)}]]
  if {$lead < $lowest || $lead > $highest} {
    lappend faults [format "%s leads the registers by %.3f ns, outside %.2f to %.2f ns" $name $lead $lowest $highest]
  }
  if {$corner eq "slow" && $access > $period - $reports(setup_uncertainty)} {
    lappend faults [format "%s reads out %.3f ns after its clock" $name $access]
  }
}
puts $report [format "%-22s %6s %10s %10s" memory pins mean_um longest_um]
puts $report [join $wires \n]
puts $report [format "leads checked against %.2f to %.2f ns at the %s corner: %d faults" $lowest $highest $corner [llength $faults]]
close $report
foreach fault $faults {
  puts "memories: $fault"
}
if {[llength $faults]} {
  error "memories: [llength $faults] faults"
}
