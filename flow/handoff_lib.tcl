source flow/settings.tcl
source flow/view_timing.tcl

set_thread_count $common(threads)
set corner $::env(HANDOFF_CORNER)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set views $::env(STAGE_DIR)
require_parasitics $views/[view_spef $corner]

# constraints without drivers, since the top brings its own, and a driver on the clock port would go into
# every arc of the view
set mode [handoff_mode]
set suffix [mode_suffix $mode]
set file [open $views/$handoff(name)_$mode.sdc]
set commands [split [string map [list "\\\n" ""] [read $file]] \n]
close $file
file mkdir $views/timing
set file [open $views/timing/model${suffix}_$corner.sdc w]
foreach command $commands {
  if {![string match "set_driving_cell *" $command]} {
    puts $file $command
  }
}
close $file
read_sdc $views/timing/model${suffix}_$corner.sdc

set name $handoff(name)${suffix}_$corner
write_timing_model -library_name $name $views/$name.lib
