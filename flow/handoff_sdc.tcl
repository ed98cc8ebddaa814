source flow/settings.tcl
source flow/corners.tcl
source flow/view_timing.tcl

read_db $::env(STAGE_INPUT)
set views $::env(STAGE_DIR)
set mode $::env(HANDOFF_MODE)
read_spef -corner slow $views/[view_spef slow]
read_spef -corner fast $views/[view_spef fast]
set ::clock_tree_built 1
read_sdc [dict get $handoff(sdc) $mode]
write_sdc $views/$handoff(name)_$mode.sdc
