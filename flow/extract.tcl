source flow/settings.tcl

read_lef $common(tech_lef)
read_lef $common(stdcell_lef)
foreach lef $common(macro_lefs) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extract(rules)
set nominal_path $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal_path

# the corners scale the nominal capacitance, as the sign-off does
set spef [open $nominal_path]
set nominal [read $spef]
close $spef
foreach {corner scale} $extract(spread) {
  set spef [open $::env(EXTRACT_DIR)/$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $spef
}
file delete $nominal_path
