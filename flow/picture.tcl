source flow/settings.tcl
read_lef $common(tech_lef)
read_lef $common(stdcell_lef)
foreach lef $common(macro_lefs) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
# supply nets hidden so that the cells show
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
