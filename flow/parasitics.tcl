define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extract(rules)
write_spef $::env(STAGE_DIR)/nominal.spef

set spef [open $::env(STAGE_DIR)/nominal.spef]
set nominal [read $spef]
close $spef
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach {corner scale} $extract(spread) {
  set path $::env(STAGE_DIR)/$corner.spef
  set spef [open $path w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $spef
  if {$corner in $scenes} {
    read_spef -corner $corner $path
  }
}
file delete $::env(STAGE_DIR)/nominal.spef
