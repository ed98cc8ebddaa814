source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(STAGE_INPUT)
read_sdc $common(sdc)

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan(enable)] getNet]

# the scan twin has two more pins, so each flop is rebuilt under its own name
proc replace_cell {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set pin [[$iterm getMTerm] getName]
    set target [$twin findITerm $pin]
    if {$target eq "NULL" || $target eq ""} {
      error "scan: $name has no pin $pin on [$master getName]"
    }
    $target connect $net
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan(swap) $name]} continue
  set twin [replace_cell $inst [$db findMaster [dict get $scan(swap) $name]]]
  [$twin findITerm SCE] connect $enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && ![string match *gcp* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan: flops without a scan twin: [join $plain {, }]"
}
puts "scan: $swapped flops swapped"

write_db $::env(STAGE_DIR)/$common(top).odb
write_def $::env(STAGE_DIR)/$common(top).def
