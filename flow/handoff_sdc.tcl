source flow/settings.tcl
source flow/corners.tcl

read_db $::env(STAGE_INPUT)
set views $::env(STAGE_DIR)
set mode $::env(HANDOFF_MODE)
read_spef -corner slow $views/slow.spef
read_spef -corner fast $views/fast.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $views/$common(top)_$mode.sdc
