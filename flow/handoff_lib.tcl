source flow/settings.tcl

set_thread_count $common(threads)
set corner $::env(HANDOFF_CORNER)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set views $::env(STAGE_DIR)
read_spef $views/$corner.spef
read_sdc $views/model.sdc
write_timing_model -library_name $common(top)_$corner $views/$common(top)_$corner.lib
