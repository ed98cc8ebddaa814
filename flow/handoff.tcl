source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)
source flow/view_timing.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(STAGE_DIR)

write_abstract_lef -bloat_occupied_layers $views/$handoff(name).lef

# the die places its clamps in the keep-out and reaches them on the lower layers, so the obstructions
# that cover the whole outline on those layers are cut back around it
set die [$block getDieArea]
set keepout [list [expr {double([$die xMax]) / $dbu - $floorplan(keepout)}] \
  [expr {double([$die yMax]) / $dbu - $floorplan(keepout)}] [expr {double([$die xMax]) / $dbu}] \
  [expr {double([$die yMax]) / $dbu}]]

proc cut_rect {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box left bottom right top
  if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
    return [list $rect]
  }
  set pieces {}
  if {$y0 < $bottom} { lappend pieces [list $x0 $y0 $x1 $bottom] }
  if {$y1 > $top} { lappend pieces [list $x0 $top $x1 $y1] }
  set low [expr {max($y0, $bottom)}]
  set high [expr {min($y1, $top)}]
  if {$x0 < $left} { lappend pieces [list $x0 $low $left $high] }
  if {$x1 > $right} { lappend pieces [list $right $low $x1 $high] }
  return $pieces
}

set file [open $views/$handoff(name).lef]
set lines [split [read $file] \n]
close $file
set edited {}
set in_obstruction 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstruction && $layer in $floorplan(keepout_layers) &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach piece [cut_rect [list $x0 $y0 $x1 $y1] $keepout] {
      lappend edited [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    continue
  }
  lappend edited $line
}
set file [open $views/$handoff(name).lef w]
puts -nonewline $file [join $edited \n]
close $file
write_verilog -remove_cells $final(fill_cells) $views/$handoff(name).v

# parasitics of the final layout by corner
foreach corner $handoff(corners) {
  file copy -force [file dirname $::env(STAGE_INPUT)]/$corner.spef $views/[view_spef $corner]
}

# signal pin order, edge by edge
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      set along [expr {$edge in {south north} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
set csv [open $views/$handoff(name)_pins.csv w]
puts $csv "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {south west north east} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row - - name direction layer x y
    puts $csv [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr order] $name $direction $layer $x $y]
  }
}
close $csv
