source flow/settings.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
if {$sdc eq ""} {
  set sdc constraints/func.sdc
}
set corners {SS FF}
source flow/load.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_stage $out/route/$design.odb
set_parasitics
set block [ord::get_db_block]
set eco_out $::env(EXP_OUT)
file mkdir $eco_out

# timing from the routed parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $out/route/$design.spef
}
report_timing_summary "before the ECO" $eco_out/summary_before.txt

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

# cells and pins before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc footprint {inst} {
  # an SLVT twin has the LVT cell's pins, so a Vt swap alone leaves the wires valid
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {} cell
  list $cell {*}[$inst getLocation] [$inst getOrient]
}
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

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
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
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint $inst]} {
    continue
  }
  incr changed_cells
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
puts "eco: $changed_cells cells added, resized or moved, $changed_nets nets changed,\
  [llength $split_nets] nets cut on a pin: [lmap net $split_nets {$net getName}]"

set rerouted 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $eco_out/congestion.rpt
puts "eco: $rerouted nets lose their wires"

# detailed route of the open nets
detailed_route -droute_end_iter $route_iterations -output_drc $eco_out/drc.rpt -verbose 1
check_antennas -report_file $eco_out/antenna.rpt
puts "eco: [llength [nets_split_on_pins $block]] nets cut on a pin after the route"

write_db $eco_out/$design.odb
write_def $eco_out/$design.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco_out/$design.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_out/$design.spef
}
set violations 0
if {[file exists $eco_out/drc.rpt]} {
  set channel [open $eco_out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
report_path_classes $eco_out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_out/electrical.rpt
report_timing_summary "after the ECO" $eco_out/summary.txt [list eco_cells $changed_cells \
  rerouted_nets $rerouted drc_violations $violations]
