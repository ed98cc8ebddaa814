source flow/settings.tcl

foreach lef [concat [list $common(tech_lef) $common(stdcell_lef)] $common(macro_lefs)] {
  read_lef $lef
}

foreach lib $common(libs_typ) {
  read_liberty $lib
}

read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
report_power -digits 6

# supply of the corner, as the cells' Liberty gives it
set liberty [open [lindex $common(libs_typ) 0]]
set header [read $liberty 20000]
close $liberty
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
  error "ir: no nom_voltage in [lindex $common(libs_typ) 0]"
}

# The supply pins of the block are its TopMetal2 straps, and the solver takes every pin shape of a net as
# a source, so the straps are fed over their whole length.
set rails {}
foreach net [[ord::get_db_block] getNets] {
  switch [$net getSigType] {
    POWER {
      set_pdnsim_net_voltage -net [$net getName] -voltage $supply
      lappend rails [$net getName]
    }
    GROUND {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
      lappend rails [$net getName]
    }
  }
}
if {[llength $rails] == 0} {
  error "ir: the DEF has no supply nets"
}

foreach rail $rails {
  set net [[ord::get_db_block] findNet $rail]
  if {[llength [$net getBTerms]] == 0} {
    error "ir: $rail has no pins to feed it"
  }
  puts "rail $rail [$net getSigType] $supply [llength [$net getITerms]]"

  # voltage of every cell pin, and when asked for the current of every segment and via
  set options [list -voltage_file $::env(IR_DIR)/$rail.voltage.csv]
  if {[info exists ::env(IR_CURRENTS)]} {
    lappend options -enable_em -em_outfile $::env(IR_DIR)/$rail.current.csv
  }
  analyze_power_grid -net $rail {*}$options
}
