wire_values_from_rules $extract(rules)

# via resistance as the technology LEF states it, since earlier stages' estimates changed it in the database
set tech [[ord::get_db] getTech]
set lef [open $common(tech_lef)]
set text [regsub -all {#[^\n]*} [read $lef] {}]
close $lef
foreach {- name body} [regexp -all -inline {LAYER\s+(\S+)\s*\n(.*?)END\s+\1\s} $text] {
  if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
    [$tech findLayer $name] setResistance $ohms
  }
}
