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
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "[$driver getName]/A"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_balance_buffer -net_name clk_balance
  }
}

# Regions that arrive early are delayed at their driver by a line of buffers, up to the latest.
# One buffer on the earliest region measures a buffer's delay there, and then each region gets the
# whole buffers that keep it at or below the latest, twice. Returns the number of buffers.
proc balance_regions {drivers} {
  set pins [lmap driver $drivers {region_registers [[$driver findITerm Y] getNet]}]
  set means [lmap list $pins {region_mean $list}]
  set earliest [lsearch -real -exact $means [tcl::mathfunc::min {*}$means]]
  insert_delay [lindex $drivers $earliest] 1
  set step [expr {[region_mean [lindex $pins $earliest]] - [lindex $means $earliest]}]
  set buffers 1
  foreach pass {1 2} {
    set means [lmap list $pins {region_mean $list}]
    set latest [tcl::mathfunc::max {*}$means]
    set before $buffers
    foreach driver $drivers mean $means {
      set count [expr {int(($latest - $mean) / $step + 0.2)}]
      insert_delay $driver $count
      incr buffers $count
    }
    puts [format "clock: balance pass %d, regions from %.1f to %.1f ps, %d buffers of %.1f ps" $pass \
      [tcl::mathfunc::min {*}$means] $latest [expr {$buffers - $before}] $step]
  }
  return $buffers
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
  return $delays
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

