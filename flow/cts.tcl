source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/clocks.tcl
source flow/port_registers.tcl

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

# register tree, with the memory gate and the memories' clock pins taken off until it stands
set memory_gate [$block findInst $cts(memory_gate)]
if {$memory_gate eq "NULL" || [[[$memory_gate findITerm CLK] getNet] getName] ne [[$clk_port getNet] getName]} {
  error "cts: $cts(memory_gate) is missing or not clocked from the clk port net"
}
set memory_clock_net [[$memory_gate findITerm GCLK] getNet]
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $memory_clock_net} {
    error "cts: [$inst getName]/A_CLK is not behind $cts(memory_gate)"
  }
  lappend memory_pins $pin
  $pin disconnect
}
[$memory_gate findITerm CLK] disconnect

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

# unit gates with internal enables move to a cluster beside the root, so that with their units idle only
# the short trunk toggles; the pin gates stay beside their pin registers, since their enables come straight
# from the pins
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cluster_gates {}
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne [$clk_port getNet]} continue
  if {[$gate getName] in $cts(pin_gates) || [$gate getName] in $cts(local_gates)} continue
  lappend cluster_gates $gate
}
set cluster_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cluster_gates]
lassign $cts(gate_cluster) cluster_dx cluster_dy cluster_columns cluster_pitch
set placed [dict create]
set index 0
foreach gate $cluster_gates {
  dict set placed [$gate getName] [gate_distance $gate]
  set x [expr {$root_x + int(($cluster_dx + ($index % $cluster_columns - $cluster_columns / 2) * $cluster_pitch) * $dbu)}]
  set y [expr {$root_y + int(($cluster_dy + ($index / $cluster_columns) * $cluster_pitch) * $dbu)}]
  $gate setLocation $x $y
  incr index
}
foreach gate $gates {
  if {$gate in $cluster_gates} continue
  dict set placed [$gate getName] [gate_distance $gate]
  lassign [middle [gate_loads $gate]] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
detailed_placement

# the tree builder moves clock gates to their loads unless they are locked
foreach gate $cluster_gates {
  $gate setPlacementStatus LOCKED
}
puts "cts: [llength $cluster_gates] unit gates in the cluster beside the root"

set report [open $::env(STAGE_DIR)/gates.rpt w]
puts $report [format "%-50s %6s %12s %12s %8s" gate loads placed_um moved_um cluster]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  puts $report [format "%-50s %6d %12.1f %12.1f %8s" [$gate getName] [llength [gate_loads $gate]] \
    [dict get $placed [$gate getName]] [gate_distance $gate] [expr {$gate in $cluster_gates ? "yes" : "no"}]]
}
close $report

build_clock_trees $cts(cluster_size) $cts(cluster_diameter) $cts(max_slew) $cts(max_skew)

# A buffer of the ungated trunk that drives one clock gate alone only delays that gate's branch, so it
# moves behind the gate, where it keeps its delay but toggles only while the unit is enabled.
proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc gate_padding {net} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} continue
    set output [output_net $inst]
    set loads [input_loads $output]
    if {[llength $loads] == 1 && [is_clock_gate [[lindex $loads 0] getInst]]} {
      lappend found $inst
    } else {
      lappend found {*}[gate_padding $output]
    }
  }
  return $found
}

set moved 0
while {[llength [set padding [gate_padding [$clk_port getNet]]]]} {
  foreach buffer $padding {
    set input [[$buffer findITerm A] getNet]
    set output [output_net $buffer]
    set gate [[lindex [input_loads $output] 0] getInst]
    set gated [[$gate findITerm GCLK] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $input
    foreach iterm [input_loads $gated] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $output
    $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
    incr moved
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $moved trunk buffers moved behind the clock gate that they alone drove"

# memory branch behind its gate, tapped at the clk pin so that the memories lead the registers
[$memory_gate findITerm CLK] connect [$clk_port getNet]
$memory_gate setLocation $root_x $root_y
$memory_gate setPlacementStatus PLACED
$memory_clock_net setSigType CLOCK
set memory_net [odb::dbNet_create $block clk_memories]
$memory_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(memory_root)] clk_memories_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $memory_clock_net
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

# A clock port whose first loads stand far from its pin takes a buffer beside the pin, since a parent's
# driver on the long port wire moves the views' arcs away from flat timing.
set clock_port_buffers {}
foreach port $cts(buffered_clock_ports) {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(clock_port_buffer)] clock_port_buffer_$port]
  set net [odb::dbNet_create $block ${port}_buffered]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $cts(port_diode)} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$pin_box xMax], [$core xMin])}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend clock_port_buffers [$buffer getName]
}

global_connect
set_dont_touch [concat $clock_diodes $clock_port_buffers]
detailed_placement
puts "cts: [llength $clock_diodes] clock port diodes, [llength $clock_port_buffers] clock port buffers"

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $common(sdc)
estimate_parasitics -placement

# buffers of the ungated trunk toggle in every mode, so each takes the smallest size that keeps the
# slew target at its input and its loads
proc trunk_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} continue
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    lappend buffers $inst {*}[trunk_buffers [$output getNet]]
  }
  return $buffers
}

proc worst_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pins [list [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set pins {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
        }
      }
    }
    foreach pin $pins {
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
  }
  return $slew
}

set resized 0
foreach buffer [trunk_buffers [$clk_port getNet]] {
  set master [[$buffer getMaster] getName]
  set index [lsearch -exact $cts(trunk_sizes) $master]
  if {$index <= 0} continue
  foreach smaller [lrange $cts(trunk_sizes) 0 [expr {$index - 1}]] {
    $buffer swapMaster [[ord::get_db] findMaster $smaller]
    estimate_parasitics -placement
    if {[worst_slew $buffer] <= $cts(slew_aim)} {
      incr resized
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $resized trunk buffers sized down"

# delay cells at the root of the register tree until the port registers see the clock when release 1.0's
# did, so that the parent's budgets and the views' arcs hold; the memory branch taps the pin ahead of them
set root_loads {}
foreach iterm [[$clk_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $memory_gate || [[$inst getMaster] getName] eq $cts(port_diode)} continue
  lappend root_loads $iterm
}
if {[llength $root_loads] > $cts(cluster_size)} {
  for {set first 0} {$first < [llength $root_loads]} {incr first $cts(cluster_size)} {
    set index [expr {$first / $cts(cluster_size)}]
    set split [odb::dbInst_create $block [[ord::get_db] findMaster $cts(register_split_cell)] clk_registers_split$index]
    set net [odb::dbNet_create $block clk_registers_part$index]
    $net setSigType CLOCK
    $split setLocation $root_x $root_y
    $split setPlacementStatus PLACED
    foreach iterm [lrange $root_loads $first [expr {$first + $cts(cluster_size) - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    [$split findITerm A] connect [$clk_port getNet]
    [$split findITerm X] connect $net
  }
  estimate_parasitics -placement
}

set delays 0
set step 0.0
# The root also takes delay cells while the memory lead is short of its aim, since the memory branch taps
# the pin ahead of them.
set memories [lmap pin $memory_pins {$pin getInst}]
set arrival [mean_clock_arrival clk slow]
while {($cts(register_arrival) - $arrival > max($step, $cts(register_arrival_tolerance)) / 2
        || [mean_lead $memories slow] < $cts(memory_lead) - $cts(memory_lead_tolerance) / 2)
       && $delays < $cts(register_delay_limit)} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cts(register_delay_cell)] clk_registers_delay$delays]
  set delayed [odb::dbNet_create $block clk_registers_delayed$delays]
  $delayed setSigType CLOCK
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  foreach iterm [[$clk_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $memory_gate || [[$inst getMaster] getName] eq $cts(port_diode)} continue
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect [$clk_port getNet]
  [$delay findITerm X] connect $delayed
  incr delays
  estimate_parasitics -placement
  set later [mean_clock_arrival clk slow]
  set step [expr {$later - $arrival}]
  set arrival $later
}
puts [format "cts: %d delay cells at the register root, port registers at %.3f ns (slow)" $delays $arrival]

# port registers against release 1.0's arrival, for the record
register_pins
set port_pins [interface_clock_pins $port_clock(arrival)]
puts "cts: port registers against release 1.0:\
  [join [lmap {interface pins} $port_pins {format "%s %+.3f" $interface [expr {[mean_arrival $pins slow] - [dict get $port_clock(arrival) $interface]}]}] {, }]"

# delay cells ahead of the branch root until the lead comes near its aim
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

# A clock buffer whose loads see a slower edge than the aim takes the next size up, since the tree
# builder leaves some leaves weak on long wires.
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
    if {$slew > $cts(slew_aim)} {
      lappend slow_cells $cell [lindex $cts(trunk_sizes) [expr {$index + 1}]]
    }
  }
  if {![llength $slow_cells]} break
  foreach {cell master} $slow_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    incr upsized
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $upsized clock buffers sized up for the slew aim"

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
write_verilog $::env(STAGE_DIR)/$common(top).v

foreach net $wide {
  lappend faults "clock net $net drives more than $cts(cluster_size) pins"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "cts: $fault"
  }
  error "cts: [llength $faults] faults"
}
