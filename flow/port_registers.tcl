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
