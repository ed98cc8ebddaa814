source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/clocks.tcl

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $common(sdc)
source flow/rc.tcl
set_routing_layers -signal $common(signal_layers)
set_dont_use $common(dont_use)
unset_dont_use $cts(hold_cells)

# timing on the parasitics of the final stage, as the sign-off extracts them
set ::env(SPEF_DIR) [file dirname $::env(STAGE_INPUT)]
source flow/parasitics.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits_before.rpt
report_worst_slack -max > $::env(STAGE_DIR)/slack_before.rpt
report_worst_slack -min >> $::env(STAGE_DIR)/slack_before.rpt

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repairs, with the cells that they leave alone held in place
remove_fillers
global_route -start_incremental

# The parent die was timed with release 1.0's mean clock arrival at each interface's port registers.
# Buffers leave the root of the register tree while the latest interface is late, and the registers of an
# interface that is then early get buffers ahead of their clock pins.
source flow/port_registers.tcl
register_pins
set port_pins [dict create]
dict for {interface target} $eco(port_arrival) {
  set pins {}
  foreach {port cell} [lindex [interface_registers $interface] 0] {
    lappend pins [get_full_name [dict get $clock_pins $cell pin]]
  }
  dict set port_pins $interface [lsort -unique $pins]
}

proc port_errors {} {
  global eco port_pins
  set errors [dict create]
  dict for {interface pins} $port_pins {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin slow]}]
    }
    dict set errors $interface [expr {$total / [llength $pins] - [dict get $eco(port_arrival) $interface]}]
  }
  return $errors
}

proc report_errors {label errors} {
  puts "eco: port arrival $label, ns against release 1.0 at the slow corner:\
    [join [lmap {interface error} $errors {format "%s %+.3f" $interface $error}] {, }]"
}

set clk_net [[$block findBTerm clk] getNet]
set touched [list $clk_net]
set errors [port_errors]
report_errors before $errors
set removed 0
set step 0.0
set latest [tcl::mathfunc::max {*}[dict values $errors]]
while {$latest > max($step, $eco(port_arrival_tolerance)) / 2 && $removed < $eco(root_removal_limit)} {
  set delay ""
  foreach iterm [$clk_net getITerms] {
    if {[string match clk_registers_delay* [[$iterm getInst] getName]]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq ""} break
  set output [[$delay findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clk_net
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  incr removed
  set errors [port_errors]
  set later [tcl::mathfunc::max {*}[dict values $errors]]
  set step [expr {$latest - $later}]
  set latest $later
}

# only the early leaves of an interface get a buffer, so that its latest registers stay where they are
set added 0
dict for {interface error} $errors {
  set target [dict get $eco(port_arrival) $interface]
  set levels 0
  while {$error < -$eco(port_arrival_tolerance) && $levels < $eco(port_delay_limit)} {
    set leaves [dict create]
    foreach pin [dict get $port_pins $interface] {
      dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set early 0
    dict for {net pins} $leaves {
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin slow]}]
      }
      if {$total / [llength $pins] >= $target} continue
      lappend touched [$block findNet $net]
      insert_buffer -buffer_cell $eco(port_delay_cell) -load_pins [get_pins $pins] \
        -buffer_name clk_port_delay -net_name clk_port_delayed
      incr added
      incr early
    }
    if {!$early} break
    incr levels
    set error [dict get [port_errors] $interface]
  }
}
report_errors after [port_errors]
puts "eco: $removed buffers off the register root, $added buffers ahead of port registers"
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
repair_design -slew_margin $eco(limit_margin) -cap_margin $eco(limit_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin)

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

set top_layer [lindex [split $common(signal_layers) -] 1]
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -top_routing_layer $top_layer \
  -droute_end_iter $droute(end_iteration) -verbose 1

filler_placement $final(fill_cells)
global_connect
check_placement -verbose

set faults {}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_DIR)/$net.rpt
}
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $::env(STAGE_DIR)/drc.rpt
if {[file size $::env(STAGE_DIR)/drc.rpt]} {
  lappend faults "rule violations in drc.rpt"
}

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
write_verilog $::env(STAGE_DIR)/$common(top).v

if {[llength $faults]} {
  foreach fault $faults {
    puts "eco: $fault"
  }
  error "eco: [llength $faults] faults"
}
