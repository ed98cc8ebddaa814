source flow/settings.tcl
source flow/view_timing.tcl

set corner $::env(HANDOFF_CORNER)
set mode [handoff_mode]
set views $::env(STAGE_DIR)
set top $common(top)
set view view[mode_suffix $mode]_$corner
file mkdir $views/timing

# a wrapper with the ports of the delivered netlist around one instance of the view
set file [open $views/$handoff(name).v]
set netlist [read $file]
close $file
set names {}
set declarations {}
set pattern {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;}
foreach {- direction range name} [regexp -all -inline -line $pattern $netlist] {
  lappend names $name
  lappend declarations "  [join [concat $direction [string trim $range] $name]];"
}
if {![llength $names]} {
  error "no ports in $views/$handoff(name).v"
}
set wrapper [open $views/timing/$view.v w]
puts $wrapper "module ${top}_view ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $wrapper endmodule
close $wrapper

# the corner's own libraries give the drivers of the constraints
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_liberty $views/$handoff(name)[mode_suffix $mode]_$corner.lib
read_verilog $views/timing/$view.v
link_design ${top}_view

set held [port_constraints $views/$handoff(name)_$mode.sdc $views/timing/$view.sdc]
read_sdc $views/timing/$view.sdc
port_timing $views/timing/$view.csv $held
