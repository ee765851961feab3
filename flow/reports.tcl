source flow/macro_gates.tcl
# Reports shared by the clock tree, routing and ECO stages. Slack and arrival figures are in ps.
# With the slow and fast corners loaded, a late arrival is the slow corner's and an early one
# the fast corner's.

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(ICG|fakeram)} $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_mean {clock {side max}} {
  set total 0.0
  set pins [register_clock_pins $clock]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc arrival_spread {clock side} {
  set times [lmap pin [register_clock_pins $clock] {get_property $pin arrival_${side}_rise}]
  set mean [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc report_register_arrivals {label} {
  puts "clock arrivals at the registers, $label (ps: count, min, mean, max)"
  foreach clock {clk ctl_clk} {
    foreach {corner side} {ss max ff min} {
      lassign [arrival_spread $clock $side] count low mean high
      puts [format "  %-8s %s %5d %7.1f %7.1f %7.1f  spread %5.1f" $clock $corner $count $low $mean $high \
        [expr {$high - $low}]]
    }
  }
}

# macros' clock arrival against the mean of the core registers
proc report_macro_leads {file} {
  set block [ord::get_db_block]
  set means [list [register_mean clk max] [register_mean clk min]]
  set channel [open $file w]
  puts $channel [format "%-45s %9s %9s %9s %9s" macro "ss ps" "ss lead" "ff ps" "ff lead"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $channel [format "%-45s %9.1f %9.1f %9.1f %9.1f" [$inst getName] $late \
      [expr {[lindex $means 0] - $late}] $early [expr {[lindex $means 1] - $early}]]
  }
  puts $channel [format "%-45s %9.1f %9s %9.1f" "core registers, mean" {*}[lrange $means 0 0] "" [lindex $means 1]]
  close $channel
}

proc define_path_classes {} {
  if {[info exists ::path_classes_defined]} {
    return
  }
  set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  group_path -name inputs -from [all_inputs]
  group_path -name outputs -to [all_outputs]
  group_path -name macro_reads -from $macros
  group_path -name macro_writes -to $macros
  set ::path_classes_defined 1
}

# worst path of each class: setup at the slow corner, hold at the fast one
proc report_path_classes {file} {
  define_path_classes
  report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -scenes ff -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay min -scenes ff -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 >> $file
}

proc report_timing_summary {label file {extra {}}} {
  set channel [open $file w]
  foreach corner {ss ff} {
    set setup [sta::worst_slack -scene $corner -max]
    set total [sta::total_negative_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    set hold_total [sta::total_negative_slack -scene $corner -min]
    puts $channel [format "setup_wns_%s_ps %.1f" $corner [expr {min($setup, 0)}]]
    puts $channel [format "setup_tns_%s_ps %.1f" $corner $total]
    puts $channel [format "hold_wns_%s_ps %.1f" $corner [expr {min($hold, 0)}]]
    puts $channel [format "hold_tns_%s_ps %.1f" $corner $hold_total]
    puts [format "%s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [expr {min($setup, 0)}] $total [expr {min($hold, 0)}] $hold_total]
  }
  foreach clock {clk ctl_clk} {
    foreach {corner side} {ss max ff min} {
      lassign [arrival_spread $clock $side] count low mean high
      puts $channel [format "%s_latency_%s_ps %.1f" $clock $corner $mean]
      puts $channel [format "%s_spread_%s_ps %.1f" $clock $corner [expr {$high - $low}]]
    }
  }
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts $channel [format "design_area_um2 %.1f" $area]
  foreach {key value} $extra {
    puts $channel "$key $value"
  }
  close $channel
}
