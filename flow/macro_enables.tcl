# the macro gates' enable cones by role, the window banks first: worst setup and hold, then the
# worst setup path into any of them
proc report_macro_enables {file} {
  set channel [open $file w]
  puts $channel [format "%-18s %5s %10s %10s" role gates "setup ps" "hold ps"]
  set all_pins {}
  foreach {role pins} [macro_enable_groups] {
    set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    puts $channel [format "%-18s %5d %10.1f %10.1f" $role [llength $pins] $setup $hold]
    lappend all_pins {*}$pins
  }
  close $channel
  report_checks -path_delay max -to $all_pins -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > [file rootname $file]_paths.rpt
  report_checks -path_delay min -to $all_pins -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    >> [file rootname $file]_paths.rpt
}
