set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : $::env(STAGE_DIR)}]
foreach scene [sta::scenes] {
  set corner [$scene name]
  if {![file exists $spef_dir/$corner.spef]} {
    error "no parasitics for corner $corner in $spef_dir"
  }
  read_spef -corner $corner $spef_dir/$corner.spef
}
