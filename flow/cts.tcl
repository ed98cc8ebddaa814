source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/clocks.tcl

read_db $::env(STAGE_INPUT)
read_sdc $common(sdc)
source flow/rc.tcl
set_dont_use $common(dont_use)
unset_dont_use $cts(hold_cells)
set_routing_layers -signal $common(signal_layers)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_port [$block findBTerm clk]
set core [$block getCoreArea]

# a buffer alone on every port net, the clock ports aside
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $cts(clock_ports) || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5 * $dbu)}]

  # a buffer that synthesis left alone on the net moves beside the pin
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend port_buffers [$inst getName]
      continue
    }
  }
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(port_buffer)] port_buffer_$base]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_inner_$base]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  lappend port_buffers [$buffer getName]
}

# a diode on every input port net, since the die's router judges a long wire into the pin by its gate area
# alone; the clock ports get theirs once the trees stand, so that the tree builder takes none as a sink
proc port_diode {bterm} {
  global cts
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5 * $dbu)}]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $cts(port_diode)] \
    port_diode_[string map {[ _ ] {}} [$bterm getName]]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
  return [$diode getName]
}

set diodes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $cts(clock_ports)} continue
  lappend diodes [port_diode $bterm]
}
global_connect

if {[llength $port_buffers] || [llength $diodes]} {
  set_dont_touch [concat $port_buffers $diodes]
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: [llength $port_buffers] port buffers, [llength $diodes] port diodes"

# register tree, with the memories' clock pins taken off until it stands
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[[$pin getNet] getName] ne [[$clk_port getNet] getName]} {
    error "cts: [$inst getName]/A_CLK is not on the clk port net"
  }
  lappend memory_pins $pin
  $pin disconnect
}

# each clock gate moves to the middle of the registers that it clocks, so that its branch stays in its unit
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc gate_distance {gate} {
  lassign [middle [gate_loads $gate]] x y
  lassign [middle [list $gate]] gate_x gate_y
  return [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set gates {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [gate_loads $inst]]} {
    lappend gates $inst
  }
}
set placed [dict create]
foreach gate $gates {
  dict set placed [$gate getName] [gate_distance $gate]
  lassign [middle [gate_loads $gate]] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
detailed_placement

set report [open $::env(STAGE_DIR)/gates.rpt w]
puts $report [format "%-50s %6s %12s %12s" gate loads placed_um moved_um]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  puts $report [format "%-50s %6d %12.1f %12.1f" [$gate getName] [llength [gate_loads $gate]] \
    [dict get $placed [$gate getName]] [gate_distance $gate]]
}
close $report

build_clock_trees $cts(cluster_size) $cts(max_slew) $cts(max_skew)

# memory branch, tapped at the clk pin so that the memories lead the registers
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set memory_net [odb::dbNet_create $block clk_memories]
$memory_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(memory_root)] clk_memories_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect [$clk_port getNet]
[$root findITerm X] connect $memory_net
foreach pin $memory_pins {
  $pin connect $memory_net
}
build_branch_tree clk_memories $cts(cluster_size) $cts(memory_slew)
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

set clock_diodes {}
foreach port $cts(clock_ports) {
  lappend clock_diodes [port_diode [$block findBTerm $port]]
}
global_connect
set_dont_touch $clock_diodes
detailed_placement
puts "cts: [llength $clock_diodes] clock port diodes"

# fanout limit of the kit, on clock nets too
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr loads }
  }
  if {$loads > $cts(cluster_size)} {
    lappend wide "[$net getName] ($loads)"
  }
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $common(sdc)
estimate_parasitics -placement

# delay cells ahead of the branch root until the lead comes near its aim
set memories [lmap pin $memory_pins {$pin getInst}]
set lead [mean_lead $memories slow]
set step 0.0
set delays 0
while {$lead - $cts(memory_lead) > max($step, $cts(memory_lead_tolerance)) / 2 && $delays < $cts(memory_delay_limit)} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cts(memory_delay_cell)] clk_memories_delay$delays]
  set delayed [odb::dbNet_create $block clk_memories_delayed$delays]
  $delayed setSigType CLOCK
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  set source [[$root findITerm A] getNet]
  [$root findITerm A] disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm X] connect $delayed
  [$root findITerm A] connect $delayed
  incr delays
  estimate_parasitics -placement
  set shorter [mean_lead $memories slow]
  set step [expr {$lead - $shorter}]
  set lead $shorter
}
puts "cts: $delays delay cells ahead of the memory branch"

set faults {}
foreach memory $memories {
  set lead [memory_lead $memory slow]
  if {abs($lead - $cts(memory_lead)) > $cts(memory_lead_tolerance)} {
    lappend faults [format "%s leads the registers by %.3f ns" [$memory getName] $lead]
  }
}

# repair against the tree
repair_design -slew_margin $cts(limit_margin) -cap_margin $cts(limit_margin)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/report.tcl

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def

foreach net $wide {
  lappend faults "clock net $net drives more than $cts(cluster_size) pins"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "cts: $fault"
  }
  error "cts: [llength $faults] faults"
}
