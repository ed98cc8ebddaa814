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

# port registers against release 1.0's arrival, for the record
source flow/port_registers.tcl
register_pins
set port_pins [interface_clock_pins $port_clock(arrival)]
puts "eco: port registers against release 1.0 at the slow corner:\
  [join [lmap {interface pins} $port_pins {format "%s %+.3f" $interface [expr {[mean_arrival $pins slow] - [dict get $port_clock(arrival) $interface]}]}] {, }]"
set touched {}

# Clock buffers whose loads see a slower edge than the aim on the extracted layout take the next size up,
# since placement parasitics understate some routed leaves by half.
set upsized 0
for {set round 0} {$round < [llength $cts(trunk_sizes)]} {incr round} {
  set slow_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set index [lsearch -exact $cts(trunk_sizes) [[$cell getMaster] getName]]
    if {$index < 0 || $index == [llength $cts(trunk_sizes)] - 1} continue
    set slew 0.0
    foreach load [input_loads $net] {
      set slew [expr {max($slew, [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max])}]
    }
    if {$slew > $eco(clock_slew)} {
      lappend slow_cells $cell [lindex $cts(trunk_sizes) [expr {$index + 1}]]
    }
  }
  if {![llength $slow_cells]} break
  foreach {cell master} $slow_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    lappend touched [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]
    incr upsized
  }
}
puts "eco: $upsized clock buffers sized up for the slew aim"

# A clock net whose driver already has the largest size and still leaves loads slower than the aim is too
# long for one stage, so a repeater of that size halfway to those loads takes them over.
set largest [lindex $cts(trunk_sizes) end]
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {[[$source getMaster] getName] ne $largest} continue
  set slow_loads {}
  foreach load [input_loads $net] {
    if {[get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max] > $eco(clock_slew)} {
      lappend slow_loads $load
    }
  }
  if {![llength $slow_loads]} continue

  set x 0
  set y 0
  foreach load $slow_loads {
    set box [[$load getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$source getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 + $x / [llength $slow_loads]) / 2}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 + $y / [llength $slow_loads]) / 2}]

  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $largest] eco_clock_repeater$repeated]
  set repeated_net [odb::dbNet_create $block eco_clock_repeated$repeated]
  $repeated_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $repeated_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach load $slow_loads {
    $load disconnect
    $load connect $repeated_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $repeated_net
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  lappend touched $net
  incr repeated
}
puts "eco: $repeated clock repeaters on nets too long for the largest buffer"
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
