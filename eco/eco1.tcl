source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/clocks.tcl

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $common(sdc)
source flow/rc.tcl
set_routing_layers -signal $common(signal_layers)
set_thread_count $common(threads)

# memory enable held low while scan_en is high: from scan_en itself Y = B_N & !A, from its
# inverse Y = A & B
set gate_masters [dict create 0 [[ord::get_db] findMaster sg13g2_nor2b_1] 1 [[ord::get_db] findMaster sg13g2_and2_1]]
set gate_pins [dict create 0 {B_N A} 1 {A B}]
set gate_width [expr {max([[dict get $gate_masters 0] getWidth], [[dict get $gate_masters 1] getWidth])}]
set fanout_limit 8

# the new and touched nets stay below Metal5, so that the wires above are left as they are
set route_layers Metal2-Metal4
set route_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]

set block [ord::get_db_block]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]

# every start cell stays where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# fill cells by row, for the free sites beside each enable pin
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}

# the scan_en port and the buffers and inverters of its tree, with the polarity and loads of each net
set scan_drivers {}
set queue [list [list [$block findNet $scan(enable)] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
      }
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }

  # a net whose route reaches above the change's layers would be routed again there, so it gives no branch
  set reach 0
  foreach guide [$net getGuides] {
    set reach [expr {max($reach, [[$guide getLayer] getRoutingLevel])}]
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
  } else {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
  }
  lappend scan_drivers [list $net $loads $x $y $inverted $reach]
}
puts "eco1: $scan(enable) tree of [llength $scan_drivers] nets"

global_route -start_incremental

set touched {}
set added {}
set removed {}
set gone {}
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
  set macro [$inst getName]
  set unit [string range $macro 0 [string last . $macro]-1]
  # A buffer that drives only the enable pin keeps its route, which may cross the memory on the top
  # layers, so the gate goes on the buffer's input.
  set enable_pin [$inst findITerm A_MEN]
  while 1 {
    set sinks {}
    set driver ""
    foreach iterm [[$enable_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] != 1 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set enable_pin [[$driver getInst] findITerm A]
  }
  set enable_net [$enable_pin getNet]
  set pin_name [[$enable_pin getInst] getName]/[[$enable_pin getMTerm] getName]
  lassign [$enable_pin getAvgXY] found pin_x pin_y

  # nearest free span in the fill: a run of touching fill cells, the gate at the site closest to the pin
  set best {}
  dict for {row_y cells} $fill_rows {
    set cells [lsort -integer -index 0 $cells]
    set run {}
    foreach cell [concat $cells {{-1 -1 {}}}] {
      lassign $cell x_low x_high
      if {[llength $run] && $x_low == [lindex $run end 1]} {
        lappend run $cell
        continue
      }
      if {[llength $run]} {
        set run_low [lindex $run 0 0]
        set run_high [lindex $run end 1]
        if {$run_high - $run_low >= $gate_width} {
          set x [expr {$pin_x - $gate_width / 2}]
          set x [expr {max($run_low, min($run_high - $gate_width, $x))}]
          set x [expr {$run_low + (($x - $run_low) / $site_width) * $site_width}]
          set pin_distance [expr {abs($x + $gate_width / 2 - $pin_x) + abs($row_y - $pin_y)}]
          if {![llength $best] || $pin_distance < [lindex $best 0]} {
            set best [list $pin_distance $x $row_y $run]
          }
        }
      }
      set run [list $cell]
    }
  }
  lassign $best pin_distance gate_x gate_y run

  # the fill under the gate goes, the rest of the span is filled again at the end
  set orient [[lindex $run 0 2] getOrient]
  foreach cell $run {
    lassign $cell x_low x_high fill
    if {$x_high > $gate_x && $x_low < $gate_x + $gate_width} {
      lappend removed [$fill getName]
      lappend gone $fill
      odb::dbInst_destroy $fill
    }
  }
  dict set fill_rows $gate_y [lmap cell [dict get $fill_rows $gate_y] {
    expr {[lindex $cell 2] in $gone ? [continue] : $cell}
  }]

  # scan_en from the nearest net of its tree that can take another load
  set nearest {}
  foreach driver $scan_drivers {
    lassign $driver net loads x y inverted reach
    if {$loads >= $fanout_limit || $reach > $route_level} continue
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  lassign $nearest scan_distance scan_net
  set index [lsearch -exact -index 0 $scan_drivers $scan_net]
  lset scan_drivers $index 1 [expr {[lindex $scan_drivers $index 1] + 1}]
  set inverted [lindex $scan_drivers $index 4]

  set gate [odb::dbInst_create $block [dict get $gate_masters $inverted] $unit.eco1_enable_gate]
  $gate setOrient $orient
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  lappend added [$gate getName]

  set gated_net [odb::dbNet_create $block $unit.macro_enable]
  lassign [dict get $gate_pins $inverted] enable_input scan_input
  $enable_pin disconnect
  $enable_pin connect $gated_net
  [$gate findITerm [expr {$inverted ? "X" : "Y"}]] connect $gated_net
  [$gate findITerm $enable_input] connect $enable_net
  [$gate findITerm $scan_input] connect $scan_net
  lappend touched $enable_net $scan_net $gated_net

  puts [format "eco1: %s %s at (%.2f %.2f) um, %.1f um from %s, enable %s, %s%s from %s %.1f um away" \
    [[$gate getMaster] getName] [$gate getName] [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] \
    [expr {$pin_distance / 1000.0}] $pin_name [$enable_net getName] [expr {$inverted ? "inverted " : ""}] \
    $scan(enable) [$scan_net getName] [expr {$scan_distance / 1000.0}]]
}
puts "eco1: [llength $added] cells added, [llength $removed] fill cells removed: [join $removed { }]"

global_connect
detailed_placement
foreach inst $held {
  if {$inst ni $gone} {
    $inst setPlacementStatus PLACED
  }
}

# only the touched nets lose their wires and are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $touched] nets to route: [join [lmap net $touched {$net getName}] { }]"
set_routing_layers -signal $route_layers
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
    puts "eco1: $fault"
  }
  error "eco1: [llength $faults] faults"
}
