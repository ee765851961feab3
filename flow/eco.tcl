source flow/settings.tcl
source flow/settings/tree.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
set corners {SS FF}
source flow/load.tcl
source flow/reports.tcl
source flow/macro_enables.tcl
source flow/clock.tcl
set ::clock_tree_built 1

# Timing from the routed parasitics, read for each corner ahead of the constraints. The port
# delays count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so the choice is made on routed wires as in sign-off.
proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
read_db $out/route/$design.odb
set_parasitics
read_parasitics $out/route/$design.spef
set_dont_use $dont_use
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
file mkdir $out/eco
file delete -force $out/eco/drc.rpt
report_timing_summary "before the ECO" $out/eco/summary_before.txt

# Threshold-voltage swaps: a logic cell on a failing path takes its SLVT twin, whose layout differs
# from the LVT cell only in its implant layers, so the routed wires stay as they are.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return $twin
}
proc swappable {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return 0
  }
  set master [get_name $cell]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master]} {
    return 0
  }
  # A path's pins run from the clock port, so its clock buffers came up too: 47 swaps of run
  # eco-8 sped the trunk unevenly and widened the spread at the registers from 46.5 to 66.1 ps.
  # Cells that drive a clock net stay as the tree stage balanced them.
  set db_inst [sta::sta_to_db_inst $inst]
  if {[regexp {^(clk_|ctl_clk_|clkbuf_)} [$db_inst getName]]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[slvt_twin $master] ne ""}]
}
set swapped {}
proc swap_failing {} {
  global vt_swap_rounds vt_swap_paths vt_swap_margin swapped
  for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
    set candidates {}
    foreach path_end [sta::find_timing_paths -path_delay max -group_path_count $vt_swap_paths \
                        -endpoint_path_count 1 -slack_max $vt_swap_margin] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {[swappable $inst]} {
          dict set candidates [get_full_name $inst] $inst
        }
      }
    }
    if {![dict size $candidates]} {
      break
    }
    dict for {name inst} $candidates {
      set master [get_name [$inst liberty_cell]]
      replace_cell $inst [lindex [get_lib_cells */[slvt_twin $master]] 0]
      dict set swapped $name $master
    }
    puts [format "eco: round %d, %d cells to SLVT, setup WNS %.1f ps at SS" $round [dict size $candidates] \
      [sta::worst_slack -scene ss -max]]
  }

  # a swap that breaks hold at FF is undone
  for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
    set undone 0
    foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $swapped $name]} {
          replace_cell [$pin instance] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
          dict unset swapped $name
          incr undone
        }
      }
    }
    if {!$undone} {
      break
    }
    puts "eco: $undone swaps undone for hold"
  }
}
swap_failing

# What the swaps leave, setup misses at SS, slew or capacitance violations, and hold below the
# block's own margin (hold_target, for flat timing at the top), is repaired by resizing and
# buffering, which needs the detailed router again.
set setup_misses [llength [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                             -slack_max 0]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_misses [llength [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                            -slack_max $hold_target]]
# the two clock trees' means on extracted wires, which the tree stage balanced on estimated ones
set gap [control_gap [register_mean clk max] [register_mean clk min]]
set control_off [expr {[lindex $gap 0] > $control_gap_target}]
puts [format "eco: after the swaps, %d setup endpoints below zero at SS, %d slew or capacitance violations,\
  %d hold endpoints below %s ps; core tree mean minus control tree mean %.1f ps at SS, %.1f at FF" \
  $setup_misses $electrical $hold_misses $hold_target [lindex $gap 1] [lindex $gap 2]]
set eco_cells 0
set rerouted 0

# nets with a wire end on their own pin, at a gcell edge
proc nets_split_on_pins {block} {
  set bottom_level [[[$block getTech] findLayer [lindex $::signal_layers 0]] getRoutingLevel]
  set grid [$block getGCellGrid]
  set grid_x {}
  foreach x [$grid getGridX] {
    dict set grid_x $x 1
  }
  set grid_y {}
  foreach y [$grid getGridY] {
    dict set grid_y $y 1
  }
  set shapes {}
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set master [$mterm getMaster]
      set key "[$master getName]/[$mterm getName]"
      if {![dict exists $shapes $key]} {
        set boxes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= $bottom_level} {
              lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        dict set shapes $key $boxes
      }
      if {[llength [dict get $shapes $key]]} {
        set inst [$iterm getInst]
        lappend pins [list {*}[$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight] \
          [dict get $shapes $key]]
      }
    }
    if {![llength $pins]} {
      continue
    }
    $decoder begin [$net getWire]
    set layer ""
    set split 0
    while {!$split && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$opcode != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint_ext] x y extension
      if {$extension != 0 || !([dict exists $grid_x $x] || [dict exists $grid_y $y])} {
        continue
      }
      foreach pin $pins {
        lassign $pin origin_x origin_y orient width height boxes
        set local_x [expr {$x - $origin_x}]
        set local_y [expr {$y - $origin_y}]
        if {$orient in {MX R180}} {
          set local_y [expr {$height - $local_y}]
        }
        if {$orient in {MY R180}} {
          set local_x [expr {$width - $local_x}]
        }
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {$box_layer eq $layer && $local_x >= $x0 && $local_x <= $x1 && $local_y >= $y0 && $local_y <= $y1} {
            set split 1
          }
        }
      }
    }
    if {$split} {
      lappend nets $net
    }
  }
  return $nets
}

# pins of a net, and a cell's footprint, in which an SLVT twin counts as its LVT cell since its pins
# are the same
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc footprint {inst} {
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {} cell
  list $cell {*}[$inst getLocation] [$inst getOrient]
}

# Every switching input reaches its logic through a buffer beside its pin. buffer_ports at placement
# skips the scan inputs, which have no load until the chains are stitched; the stitch then ties each
# to its chain's first flop, and the later repairs buffered all but a short one (scan_in[5] in run
# grade-2, whose sign-off failed port_buffers and its hold by 5 ps).
proc unbuffered_inputs {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in {clk ctl_clk}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}
set unbuffered [unbuffered_inputs $block]
puts "eco: [llength $unbuffered] inputs meet logic with no buffer: [lmap bterm $unbuffered {$bterm getName}]"

if {$setup_misses || $electrical || $hold_misses || $control_off || [llength $unbuffered]} {
  # cells and pins before the repair
  set masters {}
  set footprints {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set footprints [$inst getName] [footprint $inst]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # the control tree trimmed on extracted wires, by the size of its line's buffers
  if {$control_off} {
    trim_control {}
  }

  # repair, after the missing port buffers
  global_route -start_incremental
  foreach bterm $unbuffered {
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set name [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -net [get_nets [[$bterm getNet] getName]] \
      -buffer_cell $port_buffer_cell -buffer_name port_buffer_$name \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  set short_hold [lmap path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                                  -slack_max $hold_target] {$path_end pin}]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 10 -verbose

  # The repairer can lift a short path by loading its launch flop with a hold buffer on another
  # branch, which only the estimated wire to that buffer pays for: run eco-12 left a path at
  # +4.7 ps in sign-off that it had read at +11.0. An endpoint below the hold target whose path
  # gained no cell of its own gets a delay cell at its pin.
  set index 0
  foreach pin $short_hold {
    set path_end [lindex [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    set own 0
    foreach path_pin [[$path_end path] pins] {
      if {![$path_pin is_top_level_port]
          && ![dict exists $masters [[sta::sta_to_db_inst [$path_pin instance]] getName]]} {
        set own 1
      }
    }
    set setup [[lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0] slack]
    if {$own || $setup < $endpoint_hold_setup} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set location [lmap coordinate [$inst getLocation] {expr {$coordinate / double([$block getDbUnitsPerMicron])}}]
    insert_buffer -load_pins [get_full_name $pin] -buffer_cell $endpoint_hold_cell -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index -location $location
    puts [format "eco: delay cell at %s, %.1f ps of setup" [get_full_name $pin] [expr {$setup * 1e12}]]
    incr index
  }
  set_dont_use [get_lib_cells $hold_cells]

  # legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or moved
  set reroute {}
  set eco_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint $inst]} {
      continue
    }
    incr eco_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set reroute $name $net
    }
  }
  set changed_nets [dict size $reroute]

  # Nets whose wire ends on their own pin shape at a gcell edge lose their wires too. The router
  # cuts wires at its worker edges, and where a cut falls on an M2 pin (D, SI or SE of a scan flop)
  # with the access point across the edge, a later worker on that edge stops with DRT-1231.
  set split_nets [nets_split_on_pins $block]
  foreach net $split_nets {
    dict set reroute [$net getName] $net
  }
  puts "eco: $eco_cells cells added, resized or moved, $changed_nets nets changed,\
    [llength $split_nets] nets cut on a pin: [lmap net $split_nets {$net getName}]"

  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $out/eco/congestion.rpt
  puts "eco: $rerouted nets lose their wires"

  # detailed route of the open nets
  detailed_route -droute_end_iter $route_iterations -output_drc $out/eco/drc.rpt -verbose 1
  puts "eco: [llength [nets_split_on_pins $block]] nets cut on a pin after the route"
}

# The database goes out straight after the route: extraction drops the router's patches (minimum
# area and via enclosure), and a database written after it failed the kit's rules on thousands of
# them (run eco-5).
puts "eco: [dict size $swapped] cells swapped to SLVT"

check_antennas -report_file $out/eco/antenna.rpt

write_db $out/eco/$design.odb
write_def $out/eco/$design.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/eco/$design.spef
read_parasitics $out/eco/$design.spef
# router markers of the last detailed route, the ECO's or the route stage's
set drc_report [expr {[file exists $out/eco/drc.rpt] ? "$out/eco/drc.rpt" : "$out/route/drc.rpt"}]
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
# buffers between the scan_en port and the deepest scan flop
proc enable_depth {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set deepest [expr {max($deepest, 1 + [enable_depth [[$inst findITerm Y] getNet]])}]
    }
  }
  return $deepest
}
set enable_buffers [enable_depth [[$block findBTerm scan_en] getNet]]
puts "eco: scan_en reaches the scan flops through at most $enable_buffers buffers"

report_path_classes $out/eco/paths.rpt
report_macro_enables $out/eco/macro_enables.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco/electrical.rpt
report_timing_summary "after the ECO" $out/eco/summary.txt [list slvt_swaps [dict size $swapped] eco_cells $eco_cells \
  rerouted_nets $rerouted drc_violations $violations scan_enable_depth $enable_buffers]

# the clock trees on extracted wires (flow/tree_report.tcl); flow/clock_layers.py adds the length
# of each stage on each layer from the DEF
set report_folder $out/eco
source flow/tree_report.tcl
