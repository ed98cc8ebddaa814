source flow/settings.tcl
source eco/eco2_settings.tcl

set stage_dir $::env(STAGE_DIR)
set_thread_count $common(threads)
read_lef $common(tech_lef)
read_lef $common(stdcell_lef)
foreach lef $common(macro_lefs) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_output {iterm} {
  return [expr {[$iterm getIoType] eq "OUTPUT"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      return $iterm
    }
  }
  return NULL
}

# a load serves scan alone if it is a scan pin, the scan-out port, or a buffer whose loads all do
proc scan_only {iterm} {
  global eco2
  set master [[$iterm getInst] getMaster]
  if {[lsearch -exact $eco2(scan_pins) [[$iterm getMTerm] getName]] >= 0} {
    return 1
  }
  set buffer 0
  foreach pattern $eco2(scan_buffers) {
    if {[string match $pattern [$master getName]]} {
      set buffer 1
    }
  }
  if {!$buffer} {
    return 0
  }
  foreach output [[$iterm getInst] getITerms] {
    if {![is_output $output] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]] && ![string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load eq $output} continue
      if {![scan_only $load]} {
        return 0
      }
    }
  }
  return 1
}

# wire of a net by layer: segment lengths in um and via counts
proc wire_listing {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  set lengths [dict create]
  set vias [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
      dict incr vias $via
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      dict incr lengths $layer $length
    }
  }
  set text {}
  dict for {layer length} $lengths {
    lappend text [format "%s %.2f um" $layer [expr {double($length) / $dbu}]]
  }
  dict for {via count} $vias {
    lappend text "$via x$count"
  }
  return [join $text ", "]
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "(%.2f, %.2f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# the clear register and its nets
set register_net [$block findNet $eco2(register_net)]
if {$register_net eq "NULL"} {
  error "eco2: no net $eco2(register_net)"
}
set register_q [driver_of $register_net]
set register [$register_q getInst]
set data_net [[$register findITerm D] getNet]
set decode [driver_of $data_net]
if {$decode eq "NULL"} {
  error "eco2: the data input of [$register getName] has no driver"
}

set functional_loads {}
set scan_loads {}
foreach iterm [$register_net getITerms] {
  if {$iterm eq $register_q} continue
  if {[scan_only $iterm]} {
    lappend scan_loads $iterm
  } else {
    lappend functional_loads $iterm
  }
}
if {![llength $functional_loads]} {
  error "eco2: $eco2(register_net) has no functional load"
}

set listing [open $stage_dir/listing.rpt w]
puts $listing "register [$register getName] [[$register getMaster] getName] at [location $register]"
puts $listing "data input driver [pin_name $decode] [[[$decode getInst] getMaster] getName] at [location [$decode getInst]]"
puts $listing "data net [$data_net getName]: [wire_listing $data_net]"
puts $listing "output net [$register_net getName]: [wire_listing $register_net]"
foreach iterm $functional_loads {
  set inst [$iterm getInst]
  set output {}
  foreach pin [$inst getITerms] {
    if {[is_output $pin] && [$pin getNet] ne "NULL"} {
      set output [$pin getNet]
    }
  }
  puts $listing "functional load [pin_name $iterm] [[$inst getMaster] getName] at [location $inst]"
  if {$output ne ""} {
    puts $listing "  drives [$output getName] with [expr {[llength [$output getITerms]] - 1}] loads: [wire_listing $output]"
  }
}
foreach iterm $scan_loads {
  puts $listing "scan load [pin_name $iterm] [[[$iterm getInst] getMaster] getName] at [location [$iterm getInst]]"
}
foreach bterm [$register_net getBTerms] {
  puts $listing "scan load port [$bterm getName]"
}
close $listing

# the functional loads move to the decode, and both nets are routed again
foreach iterm $functional_loads {
  $iterm disconnect
  $iterm connect $data_net
}
foreach net [list $data_net $register_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# every other wire is held as a special wire of its own net, which the router leaves in place
set held 0
foreach net [$block getNets] {
  if {$net eq $data_net || $net eq $register_net || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: [llength $functional_loads] functional loads moved to [pin_name $decode], $held nets held"

set_routing_layers -signal $eco2(route_layers)
global_route -allow_congestion
set top_layer [lindex [split $eco2(route_layers) -] 1]
detailed_route -output_drc $stage_dir/route_drc.rpt -top_routing_layer $top_layer \
  -droute_end_iter $eco2(droute_iterations) -verbose 1

set routed [open $stage_dir/routed.rpt w]
foreach net [list $data_net $register_net] {
  puts $routed "[$net getName]: [wire_listing $net]"
}
close $routed

# the held wires go again, so that the scratch layout carries only the two new routes
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $stage_dir/scratch.def

set names [open $stage_dir/changed_nets.txt w]
puts $names [$data_net getName]
puts $names [$register_net getName]
close $names
