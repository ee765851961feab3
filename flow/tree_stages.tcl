# Clock tree by stage: each driver on the way from a clock port to the registers, with its cell,
# fanout, wire and delay, at the slow corner. Sourced by tree_report.tcl (placed database:
# estimated wires) or run alone on a routed database with its parasitics.
# Writes $report_folder/tree_stages.rpt, and the nets of each stage to tree_stage_nets.txt, which
# flow/clock_layers.py reads with the routed DEF for the length on each layer.
#
# Stages: the port wire (the SDC's driving cell into the first load), the root buffer, the
# builder's levels above the region drivers, the balance lines, the region drivers, the region
# trees, the clock gates, and the leaf nets to the registers. Delay is the arrival at the next
# stage's inputs less the arrival at this stage's input, so that each stage owns its cell and the
# wire that it drives.

if {![info exists report_folder]} {
  set report_folder $out/cts
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stage_of {name master region gate} {
  if {[string match clk_macro_leaf_* $name]} {
    return "macro leaf"
  }
  if {[string match ICG* $master] && [is_macro_gate_name $name]} {
    return "macro gate"
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match clk_region_driver_* $name] || [string match clk_tap_driver_* $name]} {
    return "region driver"
  }
  if {[string match clk_balance_buffer* $name] || [string match *_delay_buffer* $name]} {
    return "balance line"
  }
  if {$name in {clk_trunk_root ctl_clk_trunk_0} || ([string match clkbuf_0_* $name] && $region eq "")} {
    return "root buffer"
  }
  if {[string match clk_trunk_* $name] || [string match ctl_clk_trunk_* $name]} {
    return "trunk"
  }
  if {$gate ne ""} {
    return "below gate"
  }
  if {$region ne ""} {
    return "region tree"
  }
  return "builder above regions"
}

# routed length of a net by layer (um), or the bounding box's half perimeter when unrouted
proc net_wire {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [list $hpwl 0.0]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# one row a driver: clock stage cell fanout hpwl layers input_arrival output_arrival load_mean
# load_max far_um
set rows {}
set net_list [open $report_folder/tree_stage_nets.txt w]
foreach clock {clk ctl_clk} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set loads [load_pins $net]
  set load_arrivals [lmap iterm $loads {arrival [iterm_name $iterm]}]
  lassign [$port getFirstPinLocation] found px py
  set far 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
  }
  lassign [net_wire $net] hpwl layers
  puts $net_list "$clock port wire\t[$net getName]"
  lappend rows [list $clock "port wire" "driving cell" [llength $loads] $hpwl $layers 0.0 0.0 \
    [expr {[tcl::mathop::+ {*}$load_arrivals] / double([llength $load_arrivals])}] \
    [tcl::mathfunc::max {*}$load_arrivals] $far]
  set front [lmap iterm $loads {list $iterm {} {}}]
  while {[llength $front]} {
    lassign [lindex $front 0] input region gate
    set front [lrange $front 1 end]
    set inst [$input getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || (![string match BUF* $master] && ![string match ICG* $master])} {
      continue
    }
    set name [$inst getName]
    set stage [stage_of $name $master $region $gate]
    if {$stage eq "region driver"} {
      set region $name
    }
    if {$stage eq "macro gate"} {
      set output [$inst findITerm GCLK]
    } elseif {$stage eq "gate"} {
      set gate $name
      set output [$inst findITerm GCLK]
    } else {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    set loads [load_pins $net]
    if {![llength $loads]} {
      continue
    }
    set load_arrivals [lmap iterm $loads {arrival [iterm_name $iterm]}]
    lassign [$output getAvgXY] found ox oy
    set far 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, (abs($x - $ox) + abs($y - $oy)) / double($dbu))}]
    }
    lassign [net_wire $net] hpwl layers
    puts $net_list "$clock $stage\t[$net getName]"
    lappend rows [list $clock $stage $master [llength $loads] $hpwl $layers [arrival [iterm_name $input]] \
      [arrival [iterm_name $output]] \
      [expr {[tcl::mathop::+ {*}$load_arrivals] / double([llength $load_arrivals])}] \
      [tcl::mathfunc::max {*}$load_arrivals] $far]
    foreach iterm $loads {
      lappend front [list $iterm $region $gate]
    }
  }
}

close $net_list

# summary by stage
set channel [open $report_folder/tree_stages.rpt w]
puts $channel "clock tree by stage at SS, late (ps, um): delay from the stage's input to its loads' inputs"
puts $channel [format "%-8s %-22s %5s %7s %7s %7s %7s %7s %7s %7s  %s" clock stage drivers "fanout" \
  "far um" "hpwl um" "cell ps" "wire ps" "stage" "ps/um" "cells"]
foreach clock {clk ctl_clk} {
  foreach stage {{port wire} {balance line} {root buffer} {builder above regions} trunk {region driver} {region tree}
      {macro leaf} {macro gate} gate {below gate}} {
    set picked {}
    foreach row $rows {
      if {[lindex $row 0] eq $clock && [lindex $row 1] eq $stage} {
        lappend picked $row
      }
    }
    if {![llength $picked]} {
      continue
    }
    set count [llength $picked]
    set masters {}
    set layers {}
    set fanout 0
    set far 0.0
    set hpwl 0.0
    set cell 0.0
    set wire 0.0
    foreach row $picked {
      lassign $row c s master loads length layer input output load_mean load_max distance
      dict incr masters $master
      incr fanout $loads
      set far [expr {$far + $distance}]
      set hpwl [expr {$hpwl + $length}]
      set cell [expr {$cell + $output - $input}]
      set wire [expr {$wire + $load_mean - $output}]

    }
    set per_um [expr {$far > 0 ? ($cell + $wire) / $far : 0.0}]
    set text [join [lmap {m n} $masters {format "%s x%d" [regsub {_ASAP7_75t_.*} $m {}] $n}] ", "]
    puts $channel [format "%-8s %-22s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.3f  %s" $clock $stage \
      $count [expr {$fanout / double($count)}] [expr {$far / $count}] [expr {$hpwl / $count}] \
      [expr {$cell / $count}] [expr {$wire / $count}] [expr {($cell + $wire) / $count}] \
      [expr {$per_um}] $text]
  }
}
close $channel
puts "tree_stages: [llength $rows] drivers reported in $report_folder/tree_stages.rpt"
