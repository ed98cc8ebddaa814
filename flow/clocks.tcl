proc clock_arrival {pin {scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$scenes -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# the mean clk arrival at the registers, less that at a memory's clock pin
proc memory_lead {memory {scene ""}} {
  return [expr {[mean_clock_arrival clk $scene] - [clock_arrival [$memory getName]/A_CLK $scene]}]
}

proc mean_lead {memories scene} {
  set total 0.0
  foreach memory $memories {
    set total [expr {$total + [memory_lead $memory $scene]}]
  }
  return [expr {$total / [llength $memories]}]
}
