source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(STAGE_INPUT)
read_sdc $common(sdc)
source $common(platform_dir)/setRC.tcl
set_dont_use $common(dont_use)
set_routing_layers -signal $common(signal_layers)

if {$place(timing_driven)} {
  global_placement -timing_driven -density $place(density)
} else {
  global_placement -density $place(density)
}

set block [ord::get_db_block]

# Each memory's read-data capture flop goes beside its pin, outside the halo, where the placer leaves
# them far along the macro edge. The next stage legalizes them.
proc capture_flop {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [capture_flop [[$inst findITerm X] getNet]]
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return [capture_flop [[$inst findITerm Y] getNet]]
    }
  }
  return ""
}

# A flop is wider than the read pins' pitch, so every other flop along the edge goes one row further out,
# where the legalizer need not push it away from its pin.
if {$place(capture_at_pins)} {
  set halo_dbu [expr {round($floorplan(halo) * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
      lappend pins [list [[$iterm getBBox] xMin] $iterm]
    }
    set index 0
    foreach entry [lsort -integer -index 0 $pins] {
      set iterm [lindex $entry 1]
      set flop [capture_flop [$iterm getNet]]
      if {$flop eq ""} {
        error "place: [$macro getName]/[[$iterm getMTerm] getName] drives no capture flop"
      }
      set pin [$iterm getBBox]
      set height [[$flop getMaster] getHeight]
      set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - $halo_dbu - (1 + $index % 2) * $height}]
      } else {
        set y [expr {[$box yMax] + $halo_dbu + ($index % 2) * $height}]
      }
      $flop setLocation $x $y
      incr index
      incr moved
    }
  }
  puts "place: $moved capture flops moved beside their read pins"
}

# scan chains, stitched by location

proc clock_port {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} break
    set net [$input getNet]
  }
  return ""
}

# a flop whose output feeds one flop and nothing else may be a synchronizer's first stage
proc may_end_chain {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || $net eq ""} {
    return 1
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

set flops [dict create]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int($scan(band) * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $domain [list $row $key [$inst getName] $inst]
}
foreach domain [dict keys $flops] {
  if {$domain ni {clk reg_clk}} {
    error "place: [llength [dict get $flops $domain]] scan flops clocked from '$domain'"
  }
}

set chains {}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops clk]]]]
set count [llength $ordered]
for {set chain 0} {$chain < $scan(clk_chains)} {incr chain} {
  set first [expr {$chain * $count / $scan(clk_chains)}]
  set last [expr {($chain + 1) * $count / $scan(clk_chains) - 1}]
  lappend chains $chain [lmap entry [lrange $ordered $first $last] {lindex $entry 3}]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops reg_clk]]]]
lappend chains $scan(reg_clk_chain) [lmap entry $ordered {lindex $entry 3}]

foreach {chain members} $chains {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end_chain [lindex $members $index]]} break
  }
  if {$index < 0} {
    error "place: chain $chain has no flop that may end it"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL" || $source eq ""} {
      set source [odb::dbNet_create $block "[$inst getName]__scan_q"]
      $output connect $source
    }
  }

  # the port buffer held the output low until now
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] findMTerm A] eq "NULL"} {
    error "place: scan_out\[$chain\] has no port buffer"
  }
  [$buffer findITerm A] connect $source
  puts "place: chain $chain has [llength $members] flops"
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne ""} {
      odb::dbNet_destroy $net
    }
  }
}

# scan enable tree and limits
estimate_parasitics -placement
repair_design
global_connect

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
