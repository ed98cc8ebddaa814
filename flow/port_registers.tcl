# ports of each interface, as the port constraints group them
set port_interfaces {
  afe {afe_*}
  heater {heater_*}
  servo {servo_*}
  evt {evt_ready evt_data[*] evt_valid}
  reg {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
}

# clock pin of every rising-edge register, by clock, and every data pin of a register
proc register_pins {} {
  global clock_pins data_pins
  set clock_pins [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $clock_pins $name]} {
        error "$name is clocked by both [dict get $clock_pins $name clock] and [get_name $clock]"
      }
      dict set clock_pins $name [dict create clock [get_name $clock] pin $pin]
    }
  }
  set data_pins [dict create]
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
}

proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# An input is followed from its port through the port buffer and any hold delay cells, which are
# buffers too, to the data pins of registers. A load that is neither ends the walk, so a port that
# feeds logic first (evt_ready, a load enable of the event output register) has no port register.
proc input_registers {port} {
  global data_pins
  set found {}
  set nets [list [get_nets -of_objects $port]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      if {[dict exists $data_pins [get_full_name $pin]]} {
        lappend found [get_full_name $cell]
      } elseif {[get_property $cell is_buffer]} {
        lappend nets [get_nets -of_objects [output_pins $cell]]
      }
    }
  }
  return $found
}

# an output is followed back through its buffer and any buffers before it to the register that
# drives it; a tie cell or logic ends the walk with none
proc output_register {port} {
  set net [get_nets -of_objects $port]
  while {1} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_property [lindex $drivers 0] instance]
    if {[get_property $cell is_sequential]} {
      return [get_full_name $cell]
    }
    if {![get_property $cell is_buffer]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# registers at the ports of one interface, and the ports that reach none
proc interface_registers {interface} {
  global port_interfaces
  set registers {}
  set unregistered {}
  foreach name [lsort -dictionary [lmap port [get_ports [dict get $port_interfaces $interface]] {get_full_name $port}]] {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set cells [lsort -unique [input_registers $port]]
    } else {
      set cells [output_register $port]
    }
    if {![llength $cells]} {
      lappend unregistered $name
    }
    foreach cell $cells {
      lappend registers $name $cell
    }
  }
  return [list $registers $unregistered]
}

# clock pins of the port registers of each interface that has an arrival target
proc interface_clock_pins {targets} {
  global clock_pins
  set pins [dict create]
  dict for {interface target} $targets {
    set list {}
    foreach {port cell} [lindex [interface_registers $interface] 0] {
      lappend list [get_full_name [dict get $clock_pins $cell pin]]
    }
    dict set pins $interface [lsort -unique $list]
  }
  return $pins
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# nets above a clock cell's input, up through buffers to a gate's output or the clock port
proc nets_above {inst} {
  set nets {}
  set net [[clock_input $inst] getNet]
  while {1} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![get_property [lindex [get_lib_cells [[$cell getMaster] getName]] 0] is_buffer]} break
    set net [[$cell findITerm A] getNet]
  }
  return $nets
}

# from a net's driver to a cell, in um; the clock port counts as far
proc distance {driver cell} {
  if {$driver eq "NULL"} {
    return inf
  }
  set from [[$driver getInst] getBBox]
  set to [$cell getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
}

proc net_arrival {net scene} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] $scene]
}

proc gated_registers {gate} {
  set count 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

# the clock gate above a register's clock pin, through buffers, or NULL
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      return $cell
    }
    if {![get_property [lindex [get_lib_cells [[$cell getMaster] getName]] 0] is_buffer]} {
      return NULL
    }
    set net [[$cell findITerm A] getNet]
  }
}

# one clock cell moved up to the ancestor net that brings its registers closest to the aim: cell, error,
# fanout limit, reach, scene; returns the cell with its old and new input nets, or nothing
proc advance_cell {cell error fanout_limit reach scene} {
  set nets [nets_above $cell]
  set start [net_arrival [lindex $nets 0] $scene]
  set limit [expr {[distance [driver_of [lindex $nets 0]] $cell] + $reach}]
  set best [lindex $nets 0]
  set best_miss $error
  foreach net [lrange $nets 1 end] {
    if {[llength [input_loads $net]] >= $fanout_limit || [distance [driver_of $net] $cell] > $limit} continue
    set miss [expr {abs($error - ($start - [net_arrival $net $scene]))}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best eq [lindex $nets 0]} {
    return {}
  }
  set input [clock_input $cell]
  set old [$input getNet]
  $input disconnect
  $input connect $best
  return [list $cell $old $best]
}

# The port registers of a late interface take their clock from higher up, so that they alone come
# earlier and the register tree's mean, which the memory lead is measured from, stays. The small clock
# gate above them moves up the trunk first, and where no gate can, the leaf buffer above them moves up
# within its branch. A cell moves only to a net whose driver lies no further from it than its present
# driver plus the reach, since a long new wire would slow every load of that net. Returns each moved
# cell with its old and new input nets.
proc advance_late_interfaces {targets tolerance gate_limit fanout_limit reach scene} {
  set moved {}
  set block [ord::get_db_block]
  dict for {interface pins} [interface_clock_pins $targets] {
    set target [dict get $targets $interface]
    set gates [dict create]
    set leaves [dict create]
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      set gate [gate_above $iterm]
      if {$gate ne "NULL" && [gated_registers $gate] <= $gate_limit} {
        dict lappend gates [$gate getName] $pin
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] eq "NULL"} {
        dict lappend leaves [[$driver getInst] getName] $pin
      }
    }
    set gate_moves {}
    dict for {name cell_pins} $gates {
      set error [expr {[mean_arrival $cell_pins $scene] - $target}]
      if {$error > $tolerance} {
        lappend gate_moves {*}[advance_cell [$block findInst $name] $error $fanout_limit $reach $scene]
      }
    }
    lappend moved {*}$gate_moves
    if {[llength $gate_moves]} continue
    dict for {name cell_pins} $leaves {
      set error [expr {[mean_arrival $cell_pins $scene] - $target}]
      if {$error > $tolerance} {
        lappend moved {*}[advance_cell [$block findInst $name] $error $fanout_limit $reach $scene]
      }
    }
  }
  return $moved
}
