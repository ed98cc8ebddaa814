source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# areas closed to spares
set halo [expr {round($floorplan(halo) * $dbu)}]
set closed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set keepout [expr {round($floorplan(keepout) * $dbu)}]
lappend closed [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]

# cluster sites on a regular grid over the core
set pitch_x [expr {double([$core dx]) / $spares(columns)}]
set pitch_y [expr {double([$core dy]) / $spares(rows)}]
set clearance [expr {$spares(clearance) * $dbu}]
set sites {}
for {set row 0} {$row < $spares(rows)} {incr row} {
  for {set column 0} {$column < $spares(columns)} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set low [$core yMin]
    set high [$core yMax]
    set inside 0
    foreach box $closed {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x > $x1} continue
      if {$y >= $y0 && $y <= $y1} {
        set inside 1
      } elseif {$y1 < $y} {
        set low [expr {max($low, $y1)}]
      } else {
        set high [expr {min($high, $y0)}]
      }
    }
    if {$inside} continue

    # a site near a halo moves to the middle of its free span, which keeps it out of the
    # capture flops that crowd the macro pin edges of the statistics channel
    if {$y - $low < $clearance || $high - $y < $clearance} {
      set y [expr {($low + $high) / 2}]
    }
    lappend sites [list $x $y]
  }
}
if {![llength $sites]} {
  error "spares: every site of the grid lies in a halo or the keep-out"
}

# sites that a level adds where its grid leaves a wide free area without one, in um
foreach site $spares(added_sites) {
  lassign $site x y
  lappend sites [list [expr {round([$core xMin] + $x * $dbu)}] [expr {round([$core yMin] + $y * $dbu)}]]
}

# rows near each site
set reach [expr {round($spares(reach) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach site $sites {
    lassign $site x y
    if {abs([$box yMin] + $row_height / 2 - $y) > $reach} continue
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}

# cells already on those rows, by the row that holds most of each
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_y [expr {[$core yMin] + round(double([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  if {[dict exists $rows $row_y]} {
    dict lappend taken $row_y [list [$box xMin] [$box xMax]]
  }
}

proc free_spans {row_y x0 x1} {
  global rows taken
  set spans {}
  foreach segment [lsort -unique [dict get $rows $row_y]] {
    lassign $segment left right
    set left [expr {max($left, $x0)}]
    set right [expr {min($right, $x1)}]
    if {$left >= $right} continue
    set cursor $left
    set used {}
    if {[dict exists $taken $row_y]} {
      set used [lsort -integer -index 0 [dict get $taken $row_y]]
    }
    foreach interval $used {
      lassign $interval start end
      if {$end <= $cursor || $start >= $right} continue
      if {$start > $cursor} {
        lappend spans [list $cursor $start]
      }
      set cursor [expr {max($cursor, $end)}]
    }
    if {$cursor < $right} {
      lappend spans [list $cursor $right]
    }
  }
  return $spans
}

# the nearest free span on the site grid, or else the nearest row spot, which legalisation clears
proc free_spot {x y width} {
  global rows reach core site_width
  set best {}
  set fallback {}
  dict for {row_y segments} $rows {
    if {abs($row_y - $y) > $reach} continue
    foreach segment $segments {
      lassign $segment left right
      set spot_x [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set cost [expr {abs($spot_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$fallback eq {} || $cost < [lindex $fallback 0]} {
        set fallback [list $cost $spot_x $row_y 0]
      }
    }
    foreach span [free_spans $row_y [expr {$x - $reach}] [expr {$x + $reach}]] {
      lassign $span left right
      set left [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$right - $left < $width} continue
      set spot_x [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set spot_x [expr {[$core xMin] + (($spot_x - [$core xMin]) / $site_width) * $site_width}]
      set cost [expr {abs($spot_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $spot_x $row_y 1]
      }
    }
  }
  if {$best ne {}} {
    return [lrange $best 1 end]
  }
  if {$fallback eq {}} {
    error "spares: no row within $reach of ($x $y)"
  }
  lassign $fallback - spot_x row_y
  set spot_x [expr {[$core xMin] + (($spot_x - [$core xMin]) / $site_width) * $site_width}]
  return [list $spot_x $row_y 0]
}

proc row_orient {row_y} {
  global rows
  return [lindex [dict get $rows $row_y] 0 2]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clusters
foreach master_name [concat $spares(cells) $spares(tie_cell)] {
  if {[$db findMaster $master_name] in {NULL {}}} {
    error "spares: the kit has no $master_name"
  }
}
set tie_master [$db findMaster $spares(tie_cell)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set cluster 0
set held {}
set tie_nets {}
set crowded 0
set report [open $::env(STAGE_DIR)/spares.rpt w]
puts $report [format "%-7s %9s %9s  %-20s %-16s %9s %9s" cluster site_x site_y cell master x y]
foreach site $sites {
  lassign $site site_x site_y
  set prefix [format "spare_%02d" $cluster]

  # spares, and their inputs gathered onto ties in order
  set cells {}
  set counts [dict create]
  foreach master_name $spares(cells) {
    set kind [regsub {_\d+$} [string map {sg13g2_ {}} $master_name] {}]
    dict incr counts $kind
    set name ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]
    lappend cells [odb::dbInst_create $block [$db findMaster $master_name] $name]
  }
  set ties {}
  set loads $spares(tie_fanout)
  foreach inst $cells {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] > $spares(tie_fanout)} {
      error "spares: [$inst getName] has more inputs than a tie may drive"
    }
    if {$loads + [llength $inputs] > $spares(tie_fanout)} {
      set index [llength $ties]
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$tie findITerm $tie_pin] connect $net
      lappend ties $tie
      lappend tie_nets [$net getName]
      set loads 0
    }
    foreach iterm $inputs {
      $iterm connect $net
    }
    incr loads [llength $inputs]
  }

  # each tie goes ahead of the cells that it drives
  set order {}
  foreach inst $cells {
    set net [[lindex [signal_inputs $inst] 0] getNet]
    foreach tie $ties {
      if {[[$tie findITerm $tie_pin] getNet] eq $net && $tie ni $order} {
        lappend order $tie
      }
    }
    lappend order $inst
  }

  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    lassign [free_spot $site_x $site_y $width] x y free
    if {!$free} {
      incr crowded
    }
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    puts $report [format "%-7d %9.2f %9.2f  %-20s %-16s %9.2f %9.2f" $cluster \
      [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {![[$inst getMaster] isSequential]} {
      lappend held [$inst getName]
    }
  }
  incr cluster
}
close $report
global_connect

# the flop stays free, because a dont_touch flop stops the tree builder
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $tie_nets]
puts "spares: $cluster clusters, [llength $held] held cells, $crowded cells placed over others for legalisation"

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
