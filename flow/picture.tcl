source flow/settings.tcl
read_lef $common(tech_lef)
read_lef $common(stdcell_lef)
foreach lef $common(macro_lefs) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 2.0 $::env(PICTURE_PNG)
