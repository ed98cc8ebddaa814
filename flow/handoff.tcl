source flow/settings.tcl
source flow/corners.tcl
source $::env(STAGE_HOOKS)

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top $common(top)
set views $::env(STAGE_DIR)

write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells $final(fill_cells) $views/$top.v

# parasitics of the final layout by corner
foreach corner $handoff(corners) {
  file copy -force [file dirname $::env(STAGE_INPUT)]/$corner.spef $views/$corner.spef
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
set csv [open $views/${top}_pins.csv w]
puts $csv "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {south west north east} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row - - name direction layer x y
    puts $csv [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr order] $name $direction $layer $x $y]
  }
}
close $csv
