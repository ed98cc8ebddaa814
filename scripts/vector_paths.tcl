source flow/settings.tcl
source flow/clocks.tcl

# paths through the history-valid flops among the worst of each check, one corner a session, on the
# extracted parasitics of the stage
set corner $::env(REPORT_CORNER)
set pattern $::env(VECTOR_FLOPS)
set worst $::env(VECTOR_PATHS)
set stage_dir [file dirname $::env(STAGE_INPUT)]
set_thread_count $common(threads)
foreach lib $common(libs_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $stage_dir/$corner.spef
set ::clock_tree_built 1
read_sdc $reports(sdc)

set flops [get_cells -quiet $pattern]
if {[llength $flops] == 0} {
  error "no cell matches $pattern"
}
set report [open $::env(STAGE_DIR)/paths_$corner.rpt w]
puts $report "$corner corner: [llength $flops] flops match $pattern"
foreach {check label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $check -group_path_count $worst -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] < $worst} {
    error "only [llength $paths] $label paths at the $corner corner"
  }
  set paths [lrange $paths 0 [expr {$worst - 1}]]
  set through 0
  set first {}
  foreach path $paths {
    foreach point [get_property $path points] {
      if {[string match $pattern [get_full_name [get_property [get_property $point pin] instance]]]} {
        incr through
        if {$first eq ""} {
          set first [format "%.3f ns to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        break
      }
    }
  }
  set last [get_property [lindex $paths end] slack]
  puts $report [format "%s: worst %d paths from %.3f to %.3f ns; %d pass through the flops%s" $label $worst \
    [get_property [lindex $paths 0] slack] $last $through [expr {$through ? ", the first at $first" : ""}]]
  # worst path into and out of the group
  foreach {side option pins} [list into -to [get_pins -of_objects $flops -filter "direction == input"] \
                                   "out of" -from $flops] {
    set path [find_timing_paths -path_delay $check $option $pins -group_path_count 1]
    if {[llength $path] == 0} {
      error "no $label path $side the flops at the $corner corner"
    }
    puts $report [format "  worst %s path %s the flops: %.3f ns, %s to %s" $label $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
