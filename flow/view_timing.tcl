# the mode from HANDOFF_MODE, func when it is unset. Files of the functional mode keep their plain names, so
# that its delivered views stay as they are, and those of another mode carry it after the top's name
# (pregel_tad_shift_slow.lib).
proc handoff_mode {} {
  global handoff
  set mode func
  if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
  }
  if {$mode ni $handoff(modes)} {
    error "HANDOFF_MODE $mode is none of $handoff(modes)"
  }
  return $mode
}

proc mode_suffix {mode} {
  expr {$mode eq "func" ? "" : "_$mode"}
}

# parasitics by corner, under the level's name where the views carry one of their own
proc view_spef {corner} {
  global common handoff
  expr {$handoff(name) eq $common(top) ? "$corner.spef" : "$handoff(name)_$corner.spef"}
}

# parasitics written for another layout leave drivers unannotated, and the timer would go on with
# estimates on those nets, so stop instead. Outputs that drive nothing, such as those of the spare
# cells, have no net to annotate.
proc require_parasitics {path} {
  read_spef $path
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found 0 partially unannotated drivers} $text]} {
    error "$path does not cover the layout: [string trim $text]"
  }
  set loaded {}
  set open 0
  foreach line [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)(\nFound|$)} $text] 1] \n] 0 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    } else {
      incr open
    }
  }
  if {$open + [llength $loaded] != $count || [llength $loaded]} {
    error "$path does not cover the layout: $count unannotated drivers, [llength $loaded] of them loaded ([lrange $loaded 0 4])"
  }
}

# a copy of a mode's delivered constraints that the block and a black box of it both take. The reference
# pins lie inside the block and the design name is the block's, so both go, and the drivers take the loaded
# corner's cell instead of the library that wrote the file. Returns the ports that case analysis holds.
proc port_constraints {source target} {
  set file [open $source]
  set commands [split [string map [list "\\\n" ""] [read $file]] \n]
  close $file
  set held {}
  set file [open $target w]
  foreach command $commands {
    if {[string match "current_design *" $command]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
    regsub { -library \S+} $command {} command
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]*)\}?\]} $command -> names]} {
      lappend held {*}$names
    }
    puts $file $command
  }
  close $file
  return $held
}

# worst timing of each data port from the clock edge at its clock port, with the drivers, loads and
# derates of the constraints. Uncertainty is taken off, since the views hold none. A path to or from
# another clock is named, not measured. Writes one row a port and returns the ports that have a figure.
proc port_timing {path held} {
  set_clock_uncertainty 0 [all_clocks]

  set file [open $path w]
  puts $file "port,direction,clock,setup_ns,hold_ns,output_max_ns,output_min_ns,held,crossing"
  set timed {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set figures [dict create]
    set clock_name ""
    set crossing ""
    if {$direction eq "input"} {
      set checks {setup max hold min}
      set option -from
    } else {
      set checks {output_max max output_min min}
      set option -to
    }
    foreach {figure delay} $checks {
      foreach end [find_timing_paths $option $port -path_delay $delay] {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        if {$launch eq "" || $capture eq ""} continue
        if {[get_name $launch] ne [get_name $capture]} {
          set crossing "[get_name $launch] to [get_name $capture]"
          continue
        }
        set clock_name [get_name $capture]
        set slack [get_property $end slack]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        switch $figure {
          setup { set value [expr {[get_property $capture period] - $start - $slack}] }
          hold { set value [expr {$start - $slack}] }
          default { set value [get_property $end arrival] }
        }
        if {![dict exists $figures $figure]} {
          dict set figures $figure $value
        } elseif {$figure eq "output_min"} {
          dict set figures $figure [expr {min($value, [dict get $figures $figure])}]
        } else {
          dict set figures $figure [expr {max($value, [dict get $figures $figure])}]
        }
      }
    }
    set row [list $name $direction $clock_name]
    foreach figure {setup hold output_max output_min} {
      lappend row [expr {[dict exists $figures $figure] ? [format %.4f [dict get $figures $figure]] : ""}]
    }
    lappend row [expr {$name in $held}] $crossing
    puts $file [join $row ,]
    if {[dict size $figures]} {
      lappend timed $port
    }
  }
  close $file
  return $timed
}
