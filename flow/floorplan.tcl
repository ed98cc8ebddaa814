source flow/settings.tcl
source flow/libraries.tcl

read_lef $common(tech_lef)
read_lef $common(stdcell_lef)
foreach lef $common(macro_lefs) {
  read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $common(top)
read_sdc $common(sdc)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $common(site)]
  if {$found ne "NULL" && $found ne ""} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# the outline was set from the starting utilization and the aspect ratio at the RTL freeze, and is kept
lassign $floorplan(core_size) frozen_width frozen_height
set sites [expr {int(round($frozen_width / $site_width))}]
set rows [expr {int(round($frozen_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin_x $floorplan(core_margin_x)
set margin_y $floorplan(core_margin_y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $common(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
proc find_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros for $unit"
  }
  return [lindex $found 0]
}

proc place_on_rows {inst x y orientation} {
  global margin_x margin_y site_width row_height
  set x [expr {$margin_x + floor(($x - $margin_x) / $site_width + 1e-6) * $site_width}]
  set y [expr {$margin_y + floor(($y - $margin_y) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set halo $floorplan(halo)

set hmean0 [find_macro u_mem_hmean0]
set hmean1 [find_macro u_mem_hmean1]
set hvar0 [find_macro u_mem_hvar0]
set hvar1 [find_macro u_mem_hvar1]
set peak [find_macro u_mem_peak]
set base [find_macro u_mem_base]
set wide_width [expr {double([[$hmean0 getMaster] getWidth]) / $dbu}]
set wide_height [expr {double([[$hmean0 getMaster] getHeight]) / $dbu}]
set narrow_width [expr {double([[$peak getMaster] getWidth]) / $dbu}]

# harmonic memories face the statistics channel from both sides
set north_y [expr {$core_top - $wide_height}]
set column1_x [expr {$core_left + $wide_width + 2 * $halo}]
lassign [place_on_rows $hmean0 $core_left $north_y R0] - north_y
place_on_rows $hmean1 $column1_x $north_y R0
set channel_y [expr {$north_y - $floorplan(channel) - $wide_height}]
lassign [place_on_rows $hvar0 $core_left $channel_y MX] - channel_y
place_on_rows $hvar1 [expr {$core_left + $wide_width + $floorplan(lower_gap)}] $channel_y MX

# reader and baseline memories on the south edge, pins north
place_on_rows $peak $core_left $core_bottom MX
place_on_rows $base [expr {$core_right - $wide_width}] $core_bottom MX

set keepout_left [expr {$die_width - $floorplan(keepout)}]
set keepout_bottom [expr {$die_height - $floorplan(keepout)}]
foreach inst [list $hmean0 $hmean1 $hvar0 $hvar1 $peak $base] {
  set box [$inst getBBox]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$right > $core_right + 1e-6} {
    error "floorplan: [$inst getName] ends past the core"
  }
  if {$top + $halo > $keepout_bottom && $right + $halo > $keepout_left} {
    error "floorplan: [$inst getName] reaches into the keep-out"
  }
}

# keep-out for the heater-supply clamps
set keepout [list $keepout_left $keepout_bottom $die_width $die_height]
create_blockage -region $keepout
set tech [[ord::get_db] getTech]
foreach layer_name $floorplan(keepout_layers) {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {int(round($keepout_left * $dbu))}] [expr {int(round($keepout_bottom * $dbu))}] \
    [expr {int(round($die_width * $dbu))}] [expr {int(round($die_height * $dbu))}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# the keep-out gets no rows, so no rails reach into it
set keepout_left_dbu [expr {int(round($keepout_left * $dbu))}]
set keepout_bottom_dbu [expr {int(round($keepout_bottom * $dbu))}]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom_dbu || [$box xMax] <= $keepout_left_dbu} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set kept_sites [expr {($keepout_left_dbu - [lindex $origin 0]) / $site_dbu}]
  odb::dbRow_destroy $row
  if {$kept_sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $kept_sites $site_dbu
  }
}

# pins
proc place_edge_pins {ports edge layer start end} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($end - $start) / double($count + 1)}]
  set position $start
  foreach port $ports {
    set position [expr {$position + $step}]
    switch $edge {
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# sample inputs, clock and heater between the south macros
set gap_left [expr {$core_left + $narrow_width + $halo}]
set gap_right [expr {$core_right - $wide_width - $halo}]
set gap_middle [expr {($gap_left + $gap_right) / 2.0}]
set south_span [expr {min($gap_right - $gap_left, $floorplan(south_pin_span))}]
place_edge_pins [port_names {afe_rdr_* clk rst_n heater_* afe_ecs_*}] south $floorplan(pin_ver_layer) \
  [expr {$gap_middle - $south_span / 2.0}] [expr {$gap_middle + $south_span / 2.0}]

# servo, event and register ports on the west edge between the macro rows
set west_bottom [expr {double([[$peak getBBox] yMax]) / $dbu + $halo}]
set west_top [expr {double([[$hvar0 getBBox] yMin]) / $dbu - $halo}]
place_edge_pins [port_names {servo_* evt_* reg_*}] west $floorplan(pin_hor_layer) $west_bottom $west_top

# scan ports at the west mouth of the statistics channel
set channel_bottom [expr {double([[$hvar0 getBBox] yMax]) / $dbu + $halo}]
set channel_top [expr {double([[$hmean0 getBBox] yMin]) / $dbu - $halo}]
place_edge_pins [port_names {scan_*}] west $floorplan(pin_hor_layer) $channel_bottom $channel_top

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: unplaced pins $unplaced"
}

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
