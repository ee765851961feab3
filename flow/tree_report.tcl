if {![info exists report_folder]} {
  set report_folder $out/cts
}
set block [ord::get_db_block]

proc spread {values} {
  if {![llength $values]} {
    return {0 0.0 0.0 0.0}
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
}

# sta names carry plain brackets, odb names escaped ones
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# clock trees from the ports, through buffers and clock gates
set stage_pins {}
set gate_levels {}
set sinks {}
foreach clock {clk ctl_clk} {
  set front [list [list [[$block findBTerm $clock] getNet] {} {} 0 {}]]
  while {[llength $front]} {
    lassign [lindex $front 0] net region gate levels previous
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {$levels == 0} {
        dict lappend stage_pins "$clock port" $pin
      }
      if {[$master isBlock]} {
        dict lappend stage_pins "$clock macro clock pins" $pin
      } elseif {[string match ICG* [$master getName]] && [is_macro_gate_name $name]} {
        dict lappend stage_pins "$clock macro gate inputs" $pin
        lappend front [list [[$inst findITerm GCLK] getNet] $region $gate [expr {$levels + 1}] $name]
      } elseif {[string match ICG* [$master getName]]} {
        dict lappend stage_pins "$clock gate inputs" $pin
        dict lappend stage_pins "$clock gate outputs" $name/GCLK
        dict lappend gate_levels $clock $levels
        lappend front [list [[$inst findITerm GCLK] getNet] $region $name [expr {$levels + 1}] $name]
      } elseif {[string match BUF* [$master getName]]} {
        if {($name eq "clk_trunk_root" || [string match clkbuf_0_* $name]) && $region eq ""} {
          if {$levels > 0} {
            dict lappend stage_pins "$clock root buffer input" $pin
          }
          dict lappend stage_pins "$clock root buffer output" $name/Y
        }
        if {$name eq "clk_trunk_centre"} {
          dict lappend stage_pins "$clock trunk centre output" $name/Y
        }
        if {[string match clk_trunk_*_level* $name]} {
          regexp {level([0-9]+)$} $name -> level
          dict lappend stage_pins "$clock trunk level $level outputs" $name/Y
        }
        if {[regexp {^clk_(balance_buffer|region_driver_)} $name] && ![string match clk_balance* $previous]} {
          dict lappend stage_pins "$clock region line inputs" $pin
        }
        if {[string match clk_region_driver_* $name]} {
          dict lappend stage_pins "$clock region driver outputs" $name/Y
          set region $name
        }
        lappend front [list [[$inst findITerm Y] getNet] $region $gate [expr {$levels + 1}] $name]
      } else {
        dict set sinks $name [list $clock $region $gate $pin]
        dict lappend stage_pins "$clock [expr {$gate eq {} ? {registers on the tree} : {registers behind gates}}]" $pin
      }
    }
  }
}

# insertion delay by stage
set channel [open $report_folder/insertion_delay.rpt w]
puts $channel "clock arrival by stage of the tree (ps): SS late, FF early"
puts $channel [format "%-36s %6s %7s %7s %7s   %7s %7s %7s" stage pins "ss min" mean max "ff min" mean max]
foreach clock {clk ctl_clk} {
  foreach stage {port {root buffer input} {root buffer output} {trunk centre output} {trunk level 1 outputs}
      {trunk level 2 outputs} {trunk level 3 outputs} {region line inputs} {region driver outputs}
      {gate inputs} {gate outputs} {gate delay} {registers behind gates} {registers on the tree}
      {macro gate inputs} {macro clock pins}} {
    set late {}
    set early {}
    if {$stage eq "gate delay"} {
      foreach input [dict get $stage_pins "$clock gate inputs"] output [dict get $stage_pins "$clock gate outputs"] {
        foreach side {max min} {
          set arrival_$side [expr {[get_property [get_pins $output] arrival_${side}_rise] - \
            [get_property [get_pins $input] arrival_${side}_rise]}]
        }
        lappend late $arrival_max
        lappend early $arrival_min
      }
    } elseif {[dict exists $stage_pins "$clock $stage"]} {
      foreach pin [dict get $stage_pins "$clock $stage"] {
        lappend late [get_property [get_pins $pin] arrival_max_rise]
        lappend early [get_property [get_pins $pin] arrival_min_rise]
      }
    } else {
      continue
    }
    lassign [spread $late] count late_min late_mean late_max
    lassign [spread $early] count early_min early_mean early_max
    puts $channel [format "%-36s %6d %7.1f %7.1f %7.1f   %7.1f %7.1f %7.1f" "$clock $stage" $count \
      $late_min $late_mean $late_max $early_min $early_mean $early_max]
  }
  lassign [spread [dict get $gate_levels $clock]] count low mean high
  puts $channel [format "%-36s %6d %7d %7.1f %7d" "$clock buffers from port to gate" $count $low $mean $high]
}
close $channel

# Endpoints ahead of a net, through combinational cells: data pins of registers, latches and
# clock gates, macro inputs and output ports.
proc endpoints_ahead {net} {
  global endpoints_memo
  set key [$net getId]
  if {[info exists endpoints_memo($key)]} {
    return $endpoints_memo($key)
  }
  set endpoints_memo($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[endpoints_ahead [$output getNet]]
      }
    }
  }
  set endpoints_memo($key) [lsort -unique $found]
  return $endpoints_memo($key)
}

# hold buffers of the stage's repair
array unset endpoints_memo
set buffer_endpoints {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match HB*xp67_* [[$inst getMaster] getName]]} {
    dict set buffer_endpoints [$inst getName] [endpoints_ahead [[$inst findITerm Y] getNet]]
  }
}
set cell_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILL|DECAP)} [[$inst getMaster] getName]]} {
    incr cell_count
  }
}

# The worst hold path at FF: slack, start point, required time less the hold time, hold time,
# data arrival, hold buffers and their delay. A path end lasts only until the next timing query,
# so it is read out at once.
proc hold_path {args} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes ff -group_path_count 1 {*}$args] 0]
  if {$path_end eq ""} {
    return {}
  }
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set required [expr {([$path_end data_required_time] - [$path_end margin]) * 1e12}]
  set hold_time [expr {[$path_end margin] * 1e12}]
  set buffers 0
  set buffer_delay 0.0
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^hold[0-9]+/(A|Y)$} $name -> port]} {
      set buffer_delay [expr {$buffer_delay + ($port eq "Y" ? $arrival : -$arrival)}]
      incr buffers [expr {$port eq "Y"}]
    }
  }
  return [list $slack $start $required $hold_time $arrival $buffers $buffer_delay]
}

set reaching {}
foreach {buffer endpoints} $buffer_endpoints {
  foreach endpoint $endpoints {
    dict lappend reaching $endpoint $buffer
  }
}

# Each endpoint is classed by its worst hold path at FF. Register pairs are compared by the
# leaf of the tree that clocks them: a clock gate or its clone, or the tree itself.
set classes {
  inputs "input port to register"
  macro_writes "register to macro input pin"
  macro_reads "macro output to register"
  other_leaf "register to register, other gate or branch"
  same_gate "register to register, same gate"
  scan "scan path (SI pins)"
  other "other"
}
set endpoint_class {}
set endpoint_slack {}
set relations {}
set differences {}
set examples {}
set rerouted 0
foreach endpoint [lsort -unique [concat {*}[dict values $buffer_endpoints]]] {
  set object [expr {[string first / $endpoint] < 0 ? [get_ports [db_name $endpoint]] : [get_pins $endpoint]}]
  set found [hold_path -to $object]
  if {[llength $found] && [lindex $found 5] == 0} {
    set through [lmap buffer [dict get $reaching $endpoint] {get_pins $buffer/Y}]
    set found [hold_path -through $through -to $object]
    incr rerouted
  }
  if {![llength $found]} {
    dict set endpoint_class $endpoint other
    dict set endpoint_slack $endpoint 1e9
    continue
  }
  lassign $found slack start required hold_time data_arrival buffers buffer_delay
  dict set endpoint_slack $endpoint $slack
  set launch [db_name [file dirname $start]]
  set capture [file dirname $endpoint]
  set launch_block [expr {$launch ne "." && [[[$block findInst $launch] getMaster] isBlock]}]
  set capture_block [expr {$capture ne "." && [[[$block findInst $capture] getMaster] isBlock]}]
  set relation ""
  if {[dict exists $sinks $launch] && [dict exists $sinks $capture]} {
    lassign [dict get $sinks $launch] launch_clock launch_region launch_gate launch_pin
    lassign [dict get $sinks $capture] capture_clock capture_region capture_gate capture_pin
    if {$launch_clock ne $capture_clock} {
      set relation "other clock"
    } elseif {$launch_gate eq $capture_gate} {
      set relation [expr {$launch_gate eq "" ? "both on the tree" : "same gate"}]
    } elseif {$launch_gate ne "" && $capture_gate ne "" && \
        [regsub {_clone[0-9]+$} $launch_gate {}] eq [regsub {_clone[0-9]+$} $capture_gate {}]} {
      set relation "clones of one gate"
    } elseif {$launch_region eq $capture_region} {
      set relation "other gate, same branch"
    } else {
      set relation "other branch"
    }
  }
  if {[string match */SI $endpoint]} {
    set class scan
  } elseif {$launch eq "." && [dict exists $sinks $capture]} {
    set class inputs
  } elseif {$relation eq "same gate"} {
    set class same_gate
  } elseif {$relation ne ""} {
    set class other_leaf
  } elseif {[dict exists $sinks $launch] && $capture_block} {
    set class macro_writes
  } elseif {$launch_block && [dict exists $sinks $capture]} {
    set class macro_reads
  } else {
    set class other
  }
  dict set endpoint_class $endpoint $class
  if {$relation eq ""} {
    continue
  }
  dict incr relations "$class|$relation"
  set launch_arrival [get_property [get_pins $launch_pin] arrival_min_rise]
  set difference [expr {[get_property [get_pins $capture_pin] arrival_min_rise] - $launch_arrival}]
  set gap [expr {$required - $launch_arrival}]
  if {$relation ne "other clock"} {
    dict lappend differences $class [list $difference $gap]
  }
  set data [expr {$data_arrival - $launch_arrival - $buffer_delay}]
  dict lappend examples "$class|$relation" [list $buffer_delay $buffers $launch $capture $difference $gap $hold_time $data]
}

# hold buffers by class
set buffer_class {}
foreach {buffer endpoints} $buffer_endpoints {
  set class other
  set worst 1e9
  foreach endpoint $endpoints {
    if {[dict get $endpoint_slack $endpoint] < $worst} {
      set worst [dict get $endpoint_slack $endpoint]
      set class [dict get $endpoint_class $endpoint]
    }
  }
  dict incr buffer_class $class
}
set channel [open $report_folder/hold_classes.rpt w]
puts $channel [format "hold buffers: %d (hold*, HB*xp67) of %d cells, %d endpoints" [dict size $buffer_endpoints] \
  $cell_count [dict size $endpoint_class]]
puts $channel [format "%-44s %8s %10s" class buffers endpoints]
foreach {class label} $classes {
  set endpoints [llength [lsearch -all -exact [dict values $endpoint_class] $class]]
  set buffers [expr {[dict exists $buffer_class $class] ? [dict get $buffer_class $class] : 0}]
  puts $channel [format "%-44s %8d %10d" $label $buffers $endpoints]
}

puts $channel "endpoints whose worst path at FF passes no hold buffer, classed by the worst through one: $rerouted"

puts $channel "\nregister pairs by leaf of the tree (endpoints)"
foreach {key count} [lsort -stride 2 -index 0 $relations] {
  lassign [split $key |] class relation
  puts $channel [format "  %-44s %-24s %6d" [dict get $classes $class] $relation $count]
}

# The check's clock gap is the capture clock late less the launch clock early, with uncertainty
# and pessimism removal, so it holds the derate on the branches that the two do not share.
puts $channel "\ncapture minus launch clock at FF (ps: endpoints on one clock, then min, mean, max of the early arrivals and of the check's gap)"
foreach {class pairs} $differences {
  lassign [spread [lmap pair $pairs {lindex $pair 0}]] count low mean high
  lassign [spread [lmap pair $pairs {lindex $pair 1}]] count gap_low gap_mean gap_high
  puts $channel [format "  %-44s %6d %7.1f %7.1f %7.1f   %7.1f %7.1f %7.1f" [dict get $classes $class] \
    $count $low $mean $high $gap_low $gap_mean $gap_high]
}

# examples from the most common pairing of each class, most buffer delay first
puts $channel "\nexamples (ps): arrival difference, check gap, hold time, data path without hold buffers, hold buffers"
foreach {class label} $classes {
  set common ""
  set most 0
  foreach {key count} $relations {
    if {[string match $class|* $key] && $count > $most && ![string match *clock $key]} {
      set common $key
      set most $count
    }
  }
  if {$common eq ""} {
    continue
  }
  puts $channel "  $label, [lindex [split $common |] 1]"
  foreach example [lrange [lsort -real -decreasing -index 0 [dict get $examples $common]] 0 2] {
    lassign $example buffer_delay buffers launch capture difference gap hold_time data
    puts $channel [format "    %s -> %s\n      %+.1f, %+.1f, %.1f, %.1f, %d (%.1f)" $launch $capture \
      $difference $gap $hold_time $data $buffers $buffer_delay]
  }
}
close $channel

# the tree by stage, with cells, fanout and wire
source flow/tree_stages.tcl
