# Clock balancing for the clock tree stage. Arrivals are the slow corner's, late.

# register clock pins below a net of the core tree, through buffers and clock gates
proc region_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[region_registers [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[region_registers [[$inst findITerm GCLK] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc region_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc insert_delay {driver count} {
  global delay_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "[$driver getName]/$input"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_balance_buffer -net_name clk_balance
  }
}

# Sizing a driver moves the arrival of everything below it without a cell more. All drivers of a
# set are tried at each size of $sizes together, with the wires estimated again for each size
# (the estimate of a net whose driver was swapped is dropped until then). Unless a target is
# given, it is the balance_percentile point of the branches' arrivals at their fastest sizes
# (100: the latest), and each driver takes the size that comes nearest to it;
# a second round corrects each choice by the measured miss, using the first round's differences
# between sizes. $measure turns a driver and its cached data into a branch arrival (ps);
# $prepare gives that data for a driver. Returns the spread of the branches before and after,
# and the target.
proc size_to_latest {drivers sizes prepare measure {target latest}} {
  set db [ord::get_db]
  set data [lmap driver $drivers {{*}$prepare $driver}]
  set before [lmap driver $drivers item $data {{*}$measure $driver $item}]
  set table [lmap driver $drivers {list}]
  foreach size $sizes {
    foreach driver $drivers {
      $driver swapMaster [$db findMaster $size]
    }
    estimate_parasitics -placement
    set column [lmap driver $drivers item $data {{*}$measure $driver $item}]
    set table [lmap row $table value $column {concat $row [list $value]}]
  }
  if {$target eq "latest"} {
    global balance_percentile
    set fastest [lsort -real [lmap row $table {tcl::mathfunc::min {*}$row}]]
    set target [lindex $fastest [expr {round($balance_percentile / 100.0 * ([llength $fastest] - 1))}]]
  }
  set choices {}
  foreach driver $drivers row $table {
    set best 0
    for {set index 1} {$index < [llength $row]} {incr index} {
      if {abs([lindex $row $index] - $target) < abs([lindex $row $best] - $target)} {
        set best $index
      }
    }
    $driver swapMaster [$db findMaster [lindex $sizes $best]]
    lappend choices $best
  }
  estimate_parasitics -placement
  set now [lmap driver $drivers item $data {{*}$measure $driver $item}]
  set refined {}
  foreach driver $drivers row $table best $choices value $now {
    set pick $best
    for {set index 0} {$index < [llength $row]} {incr index} {
      set guess [expr {$value + [lindex $row $index] - [lindex $row $best]}]
      set current [expr {$value + [lindex $row $pick] - [lindex $row $best]}]
      if {abs($guess - $target) < abs($current - $target)} {
        set pick $index
      }
    }
    $driver swapMaster [$db findMaster [lindex $sizes $pick]]
  }
  estimate_parasitics -placement
  set after [lmap driver $drivers item $data {{*}$measure $driver $item}]
  return [list [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] $target]
}

# the trunk's buffers whose loads are region drivers and macro gates
proc trunk_leaf_buffers {names} {
  set block [ord::get_db_block]
  set leaves {}
  foreach name $names {
    set inst [$block findInst $name]
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clk_trunk_* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# register clock pins below a driver, and their mean arrival
proc branch_pins {driver} {
  return [region_registers [[$driver findITerm Y] getNet]]
}

proc branch_mean {driver {pins {}}} {
  if {![llength $pins]} {
    set pins [branch_pins $driver]
  }
  return [region_mean $pins]
}

# The trunk's last level sized on the registers below each of its buffers.
proc balance_trunk_leaves {leaves} {
  global trunk_sizes
  lassign [size_to_latest $leaves $trunk_sizes branch_pins branch_mean] before after target
  puts [format "clock: %d trunk leaves sized, their branches from %.1f to %.1f ps apart, on %.1f ps" \
    [llength $leaves] $before $after $target]
}

# Each region driver sized on its registers, and a region still early at the smallest size
# delayed at its driver by a line of buffers. Returns the number of buffers.
proc balance_regions {drivers} {
  global region_sizes
  lassign [size_to_latest $drivers $region_sizes branch_pins branch_mean] before after target
  puts [format "clock: %d region drivers sized, regions from %.1f to %.1f ps apart, on %.1f ps" \
    [llength $drivers] $before $after $target]
  set buffers 0
  foreach driver $drivers {
    set step 15.0
    set gap [expr {$target - [branch_mean $driver]}]
    while {$gap > $step / 2 && $buffers < 100} {
      insert_delay $driver 1
      set previous $gap
      set gap [expr {$target - [branch_mean $driver]}]
      set step [expr {max(5.0, $previous - $gap)}]
      incr buffers
    }
  }
  puts "clock: $buffers buffers ahead of region drivers"
  return $buffers
}

# Each macro leaf sized, among trunk_sizes, on the mean lag of its macros, then each macro's gate,
# among macro_gate_sizes, so that the macro's clock leads the mean register arrival by
# macro_clock_lead at the slow corner; a macro still early at the slowest size gets a line of
# buffers ahead of its gate. Returns the number of delay buffers.
proc macro_pin_of {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return "[[$iterm getInst] getName]/clk"
    }
  }
  error "macro gate [$gate getName] drives no macro"
}

proc macro_lag {gate pin} {
  global macro_clock_lead
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  return [expr {$arrival - ($::macro_register_mean - $macro_clock_lead)}]
}

proc leaf_gates {leaf} {
  set gates {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

proc leaf_lag {leaf gates} {
  set total 0.0
  foreach gate $gates {
    set total [expr {$total + [macro_lag $gate [macro_pin_of $gate]]}]
  }
  return [expr {$total / max(1, [llength $gates])}]
}

proc balance_macro_leads {leaves hookups} {
  global macro_gate_sizes trunk_sizes
  set ::macro_register_mean [register_mean clk]
  size_to_latest $leaves $trunk_sizes leaf_gates leaf_lag 0.0
  set gates [lmap hookup $hookups {lindex $hookup 1}]
  lassign [size_to_latest $gates $macro_gate_sizes macro_pin_of macro_lag 0.0] before after
  set delays 0
  foreach gate $gates {
    set pin [macro_pin_of $gate]
    set step 15.0
    set lag [macro_lag $gate $pin]
    while {-$lag > $step / 2 && $delays < 100} {
      insert_delay $gate 1
      set previous $lag
      set lag [macro_lag $gate $pin]
      set step [expr {max(5.0, $lag - $previous)}]
      incr delays
    }
  }
  set lags [lmap gate $gates {macro_lag $gate [macro_pin_of $gate]}]
  set sizes [lmap gate $gates {regsub {_ASAP7_75t} [[$gate getMaster] getName] {}}]
  set leaf_sizes [lmap leaf $leaves {regsub {_ASAP7_75t} [[$leaf getMaster] getName] {}}]
  puts [format "clock: macro leaves sized (%s), gates sized (%s), leads from %.1f to %.1f ps off macro_clock_lead, %d delay buffers" \
    [join [lmap size [lsort -unique $leaf_sizes] {format "%s x%d" $size [llength [lsearch -all $leaf_sizes $size]]}] ", "] \
    [join [lmap size [lsort -unique $sizes] {format "%s x%d" $size [llength [lsearch -all $sizes $size]]}] ", "] \
    [expr {-[tcl::mathfunc::max {*}$lags]}] [expr {-[tcl::mathfunc::min {*}$lags]}] $delays]
  return $delays
}

# A line of buffers at the ctl_clk port delays the control tree to the core tree's mean arrival,
# so that paths between the two clocks see no more skew than paths within one. Returns the number
# of buffers added.
proc balance_control {} {
  global delay_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm ctl_clk]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 2.0}]]
  set gap [expr {[register_mean clk] - [register_mean ctl_clk]}]
  set step 15.0
  set delays 0
  while {$gap > $step / 2 && $delays < 60} {
    insert_buffer -buffer_cell $delay_buffer -net [[$port getNet] getName] -location $location \
      -buffer_name ctl_clk_delay_buffer -net_name ctl_clk_delay
    set previous $gap
    set gap [expr {[register_mean clk] - [register_mean ctl_clk]}]
    set step [expr {max(5.0, $previous - $gap)}]
    incr delays
  }
  puts [format "clock: control tree delayed by %d buffers, %.1f ps short of the core tree" $delays $gap]
  trim_control
  return $delays
}

# The line's steps are a buffer's delay (about 27 ps at SS), so the line ends up to half a step
# off. Each of its buffers, and of the control trunk, in turn is tried at each of
# control_trim_sizes, and keeps the size at which the two trees' means come nearest at SS and FF.
# $refresh renews the parasitics after a swap: the estimate of a swapped driver's net is dropped,
# while parasitics read from SPEF stay (run tree-swap).
proc control_gap {clk_late clk_early} {
  set late [expr {$clk_late - [register_mean ctl_clk max]}]
  set early [expr {$clk_early - [register_mean ctl_clk min]}]
  return [list [expr {max(abs($late), abs($early))}] $late $early]
}

proc trim_control {{refresh {estimate_parasitics -placement}}} {
  global control_trim_sizes
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clk_late [register_mean clk max]
  set clk_early [register_mean clk min]
  set line {}
  foreach inst [$block getInsts] {
    if {[string match ctl_clk_delay_buffer* [$inst getName]] || [string match ctl_clk_trunk_* [$inst getName]]} {
      lappend line $inst
    }
  }
  set best [control_gap $clk_late $clk_early]
  foreach buffer $line {
    set keep [$buffer getMaster]
    foreach size $control_trim_sizes {
      $buffer swapMaster [$db findMaster $size]
      {*}$refresh
      set gap [control_gap $clk_late $clk_early]
      if {[lindex $gap 0] < [lindex $best 0]} {
        set best $gap
        set keep [$buffer getMaster]
      }
    }
    $buffer swapMaster $keep
    {*}$refresh
    if {[lindex $best 0] < 2.0} {
      break
    }
  }
  puts [format "clock: control line trimmed, core tree mean minus control tree mean %.1f ps at SS, %.1f at FF" \
    [lindex $best 1] [lindex $best 2]]
}

# Registers that hang on the tree itself, with no clock gate between, come one gate's delay ahead
# of the others, and some of them take ports (the reset synchronizers). Each gets a line of
# buffers in front of its clock pin up to the mean. Returns the number of buffers.
proc balance_free_registers {clock} {
  global delay_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  set front [list [[$block findBTerm $clock] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      } else {
        lappend pins [list $inst "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set mean [register_mean $clock]
  set buffers 0
  foreach entry $pins {
    lassign $entry inst pin
    lassign [$inst getLocation] x y
    set step 15.0
    set gap [expr {$mean - [get_property [get_pins $pin] arrival_max_rise]}]
    while {$gap > $step / 2 && $buffers < 100} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_register_delay_buffer -net_name clk_register_delay
      set previous $gap
      set gap [expr {$mean - [get_property [get_pins $pin] arrival_max_rise]}]
      set step [expr {max(5.0, $previous - $gap)}]
      incr buffers
    }
  }
  puts "clock: [llength $pins] registers free of gates on $clock, $buffers buffers ahead of them"
  return $buffers
}

