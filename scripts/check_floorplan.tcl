# openroad -no_init -exit -db PLACED.odb scripts/check_floorplan.tcl, from the repository root

# A miss listed in signoff/pending as floorplan/ITEM stays open and does not fail the
# check. An illegal macro or a supply pin off its net fails whatever the list says.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan/(\S+)\s+\S} $line -> item]} {
      dict set pending $item 0
    }
  }
  close $file
}
set binding {macros/count macros/orientation macros/inside macros/overlap supply/*}

set passed 0
set failed 0
set open 0
proc judge {item ok text} {
  global passed failed open pending binding
  set waived [dict exists $pending $item]
  foreach pattern $binding {
    if {[string match $pattern $item]} {
      set waived 0
    }
  }
  if {$ok} {
    incr passed
    puts "floorplan: PASS $item: $text"
  } elseif {$waived} {
    incr open
    dict set pending $item 1
    puts "floorplan: OPEN $item: $text"
  } else {
    incr failed
    puts "floorplan: FAIL $item: $text"
  }
}

proc finish {} {
  global passed failed open pending binding
  dict for {item used} $pending {
    if {$used} continue
    incr failed
    set bound 0
    foreach pattern $binding {
      if {[string match $pattern $item]} {
        set bound 1
      }
    }
    if {$bound} {
      puts "floorplan: FAIL pending/$item: an illegal macro or an unconnected supply cannot stay open"
    } else {
      puts "floorplan: FAIL pending/$item: nothing open under the row floorplan/$item, remove it"
    }
  }
  puts "floorplan check: $passed passed, $failed failed, $open open"
  exit [expr {$failed > 0}]
}

# the flow's settings that the targets bind, read without running the files
set wanted_settings {utilization signal_layers clock_layers scan_chains min_macro_gap pin_channel}
foreach path [concat flow/settings.tcl [lsort [glob -nocomplain flow/settings/*.tcl]]] {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set (\w+) (.+)$} $line -> name value] && $name in $wanted_settings} {
      set $name [lindex $value 0]
    }
  }
  close $file
}
foreach name $wanted_settings {
  if {![info exists $name]} {
    judge settings/$name 0 "the flow's settings set no $name"
    finish
  }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  judge database 0 "no block loaded; give the placed database with -db"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# names as the netlist wrote them, without escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc points {polygon} {
  set list [$polygon getPoints]
  set found {}
  for {set i 0} {$i < [$list size]} {incr i} {
    set point [$list get $i]
    lappend found [list [$point getX] [$point getY]]
  }
  if {[lindex $found 0] eq [lindex $found end]} {
    set found [lrange $found 0 end-1]
  }
  return $found
}

proc polygon_area {corners} {
  set twice 0.0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x1 y1
    lassign [lindex $corners [expr {($i + 1) % $count}]] x2 y2
    set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
  }
  return [expr {abs($twice) / 2.0}]
}

# edges of a rectilinear polygon as {x1 y1 x2 y2}
proc polygon_edges {corners} {
  set edges {}
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x1 y1
    lassign [lindex $corners [expr {($i + 1) % $count}]] x2 y2
    lappend edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
  return $edges
}

proc inside_polygon {corners x y} {
  set inside 0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x1 y1
    lassign [lindex $corners [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y)} {
      set crossing [expr {$x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)}]
      if {$x < $crossing} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

set core [points [$block getCoreAreaPolygon]]
set die [points [$block getDieAreaPolygon]]
set core_area [polygon_area $core]

# flow settings against the targets
judge settings/utilization [expr {abs($utilization - 0.52) < 1e-6}] "the outline was sized for [expr {100 * $utilization}]%, the target is 52%"

# the frozen outline: the die and core polygons of the RTL freeze (0.001 um, the database unit)
set frozen_die {{0 0} {272.592 0} {272.592 102.330} {177.174 102.330} {177.174 170.370} {0 170.370}}
set frozen_core {{1.080 1.080} {271.512 1.080} {271.512 101.250} {176.094 101.250} {176.094 169.290} {1.080 169.290}}
# The database gives the core polygon row by row, with a vertex at every row edge: those between
# collinear neighbours are dropped before the corners are compared.
proc corners_only {points} {
  set count [llength $points]
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {($i + $count - 1) % $count}]] x0 y0
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1) != 0} {
      lappend kept [list $x1 $y1]
    }
  }
  return $kept
}
proc same_polygon {found frozen} {
  global dbu
  set wanted [lmap corner $frozen {lmap value $corner {expr {round($value * $dbu)}}}]
  return [expr {[lsort [corners_only $found]] eq [lsort $wanted]}]
}
proc show_polygon {corners} {
  return [join [lmap corner $corners {format (%.3f,%.3f) [um [lindex $corner 0]] [um [lindex $corner 1]]}] " "]
}
judge outline/die [same_polygon $die $frozen_die] "die [show_polygon [corners_only $die]]"
judge outline/core [same_polygon $core $frozen_core] "core [show_polygon [corners_only $core]]"
set limit_layer [$tech findLayer M7]
set top_signal [$tech findLayer [lindex $signal_layers end]]
set top_clock [$tech findLayer [lindex $clock_layers end]]
judge settings/signal_layers [expr {$top_signal ne "NULL" && [$top_signal getRoutingLevel] <= [$limit_layer getRoutingLevel]}] \
  "signals on [join $signal_layers { to }], at most M7"
judge settings/clock_layers [expr {$top_clock ne "NULL" && [$top_clock getRoutingLevel] <= [$limit_layer getRoutingLevel]}] \
  "clocks on [join $clock_layers { to }], at most M7"
judge settings/scan_chains [expr {$scan_chains == 8}] "$scan_chains chains, the target is 8"
judge settings/macro_gap [expr {$min_macro_gap >= 14.0 && $pin_channel < $min_macro_gap}] \
  "gaps of 0 or at least $min_macro_gap um, pin channels of $pin_channel um"

# cells and macros
set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [plain [$inst getName]]
  }
}
judge placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced[expr {[llength $unplaced] ? ": [lrange $unplaced 0 4]" : ""}]"

# The core is sized for 52% from the synthesised netlist. Scan flops, taps and
# placement buffers add a few points, and the tree and repair add 7 to 10 more
# before routing, so a placed figure above 58% leaves too little room. Below 47%
# the cells are a quarter smaller than the outline was sized for, which lengthens
# the lanes' wires to the far banks: recompute the outline.
# On a routed database the tree and the repairs are in, so its band ends 10 points higher.
# Fillers are left out.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set band_high [expr {$routed ? 68.0 : 58.0}]
set core_um2 [expr {$core_area / double($dbu) / $dbu}]
set utilisation_pct [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]
judge utilization [expr {$utilisation_pct >= 47.0 && $utilisation_pct <= $band_high}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), band 47%% to %.0f%%%s" $utilisation_pct $core_um2 \
    $cell_area $macro_area $band_high [expr {$routed ? ", routed" : ""}]]

# macro counts, orientation and legality
set expected {fakeram7_128x64 19 fakeram7_64x256 4 fakeram_32x46 1}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
judge macros/count [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] "found $counts, expected $expected"

set turned {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[plain [$inst getName]] [$inst getOrient]"
  }
  set box [$inst getBBox]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
    set px [expr {$x == [$box xMin] ? $x + 1 : $x - 1}]
    set py [expr {$y == [$box yMin] ? $y + 1 : $y - 1}]
    if {![inside_polygon $core $px $py]} {
      lappend outside [plain [$inst getName]]
      break
    }
  }
}
judge macros/orientation [expr {[llength $turned] == 0}] \
  "[llength $turned] of [llength $macros] macros are neither R0 nor MY[expr {[llength $turned] ? ": [lrange $turned 0 5]" : ""}]"
judge macros/inside [expr {[llength $outside] == 0}] "[llength $outside] macros reach outside the core[expr {[llength $outside] ? ": [lrange $outside 0 5]" : ""}]"

set overlaps {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[plain [[lindex $macros $i] getName]] and [plain [[lindex $macros $j] getName]]"
    }
  }
}
judge macros/overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs[expr {[llength $overlaps] ? ": [lrange $overlaps 0 3]" : ""}]"

# gaps between facing macros, and between a macro and the core edge
# A macro in R0 has its pins on its west edge, and in MY on its east edge.
proc pin_side {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    lappend hard_blockages [$blockage getBBox]
  }
}

proc covered {x1 y1 x2 y2} {
  global hard_blockages dbu
  set step [expr {$dbu / 2}]
  for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
    for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
      set hit 0
      foreach box $hard_blockages {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

# obstacles: other macros and the core edges, as {x1 y1 x2 y2 name}
set obstacles {}
set obstacle_insts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [plain [$inst getName]]]
  lappend obstacle_insts [list $inst [plain [$inst getName]]]
}
foreach edge [polygon_edges $core] {
  lappend obstacles [concat $edge "core edge"]
}

set abutted [expr {round(0.054 * $dbu)}]
set minimum_gap [expr {round($min_macro_gap * $dbu)}]
set narrowest_channel [expr {round(($pin_channel - 0.05) * $dbu)}]
set narrow {}
set channels {}
set unblocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  foreach side {west east south north} {
    set nearest {}
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2 other
      if {$other eq $name} continue
      switch $side {
        west  { set overlap [expr {min([$box yMax], $oy2) - max([$box yMin], $oy1)}]; set gap [expr {[$box xMin] - $ox2}] }
        east  { set overlap [expr {min([$box yMax], $oy2) - max([$box yMin], $oy1)}]; set gap [expr {$ox1 - [$box xMax]}] }
        south { set overlap [expr {min([$box xMax], $ox2) - max([$box xMin], $ox1)}]; set gap [expr {[$box yMin] - $oy2}] }
        north { set overlap [expr {min([$box xMax], $ox2) - max([$box xMin], $ox1)}]; set gap [expr {$oy1 - [$box yMax]}] }
      }
      if {$overlap <= 0 || $gap < 0} continue
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $other]
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest gap other
    if {$gap <= $abutted || $gap >= $minimum_gap} continue
    set facing [expr {$other eq "core edge" ? "" : [lsearch -inline -exact -index 1 $obstacle_insts $other]}]
    set opposite [dict get {west east east west south north north south} $side]
    if {$side ne [pin_side $inst] && $facing ne "" && [pin_side [lindex $facing 0]] eq $opposite} {
      # the other macro's pin channel, judged from that side
      continue
    }
    if {$side eq [pin_side $inst] && $other ne "core edge" && $gap >= $narrowest_channel} {
      # a pin channel: hard blockage over its whole length in front of the pins
      if {$side eq "west"} {
        set channel [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]]
      } else {
        set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
      }
      lappend channels "$name [format %.2f [um $gap]]"
      if {![covered {*}$channel]} {
        lappend unblocked "$name [format %.2f [um $gap]] um"
      }
    } elseif {$side in {south north} && $other ne "core edge"} {
      # two macros of one column: the gap must carry a hard blockage over its whole width
      if {$side eq "south"} {
        set column_gap [list [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [$box yMin]]
      } else {
        set column_gap [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $gap}]]
      }
      if {![covered {*}$column_gap]} {
        lappend narrow "$name $side to $other [format %.2f [um $gap]] um without a hard blockage"
      }
    } else {
      lappend narrow "$name $side to $other [format %.2f [um $gap]] um"
    }
  }
}
judge macros/spacing [expr {[llength $narrow] == 0}] \
  "[llength $narrow] gaps between 0 and $min_macro_gap um outside pin channels and blocked column gaps[expr {[llength $narrow] ? ": [lrange $narrow 0 3]" : ""}]"
judge keepouts/pin_channels [expr {[llength $channels] > 0 && [llength $unblocked] == 0}] \
  "[llength $channels] macros face a pin channel, [llength $unblocked] without a hard blockage over it[expr {[llength $unblocked] ? ": [lrange $unblocked 0 3]" : ""}]"

# taps and end caps keep the rows under a channel legal and are left out
set blocked_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {[string match CORE_WELLTAP* [[$inst getMaster] getType]] || [string match ENDCAP* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach blockage $hard_blockages {
    if {$x > [$blockage xMin] && $x < [$blockage xMax] && $y > [$blockage yMin] && $y < [$blockage yMax]} {
      lappend blocked_cells [plain [$inst getName]]
      break
    }
  }
}
judge keepouts/cells [expr {[llength $blocked_cells] == 0}] \
  "[llength $blocked_cells] cells placed in a hard blockage[expr {[llength $blocked_cells] ? ": [lrange $blocked_cells 0 4]" : ""}]"

# pin sides
# Edges on the die's bounding box are named by compass; the others are the notch's inner edges.
set die_box [$block getDieArea]
proc pin_edge {box} {
  global die die_box
  foreach edge [polygon_edges $die] {
    lassign $edge x1 y1 x2 y2
    if {$x1 == $x2 && [$box xMin] <= $x1 && [$box xMax] >= $x1 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      if {$x1 == [$die_box xMin]} { return west }
      if {$x1 == [$die_box xMax]} { return east }
      return notch
    }
    if {$y1 == $y2 && [$box yMin] <= $y1 && [$box yMax] >= $y1 && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
      if {$y1 == [$die_box yMin]} { return south }
      if {$y1 == [$die_box yMax]} { return north }
      return notch
    }
  }
  return none
}

set sides {
  ref_* west cand_* west tmpl_* north syn_* notch blend_* south csr_* south
  scan_* south clk south ctl_clk south rst_n south ctl_rst_n south
}
set misplaced {}
set high {}
set unmatched {}
set west_x {}
set east_x {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend found [pin_edge $box]
      if {[[$box getTechLayer] getRoutingLevel] > [$limit_layer getRoutingLevel]} {
        lappend high "$name [[$box getTechLayer] getName]"
      }
      if {[string match csr_* $name]} { lappend west_x $x }
      if {[string match blend_* $name]} { lappend east_x $x }
    }
  }
  if {$found eq "" || [lsort -unique $found] ne $wanted} {
    lappend misplaced "$name on [expr {$found eq "" ? "no edge" : [lsort -unique $found]}], wanted $wanted"
  }
}
judge pins/sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
  "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 3]" : ""}][expr {[llength $unmatched] ? ", no edge given for [lrange $unmatched 0 3]" : ""}]"
judge pins/south_order [expr {[llength $west_x] && [llength $east_x] && [tcl::mathfunc::max {*}$west_x] < [tcl::mathfunc::min {*}$east_x]}] \
  "AXI4-Lite pins west of the blender pins on the south edge"
judge pins/layers [expr {[llength $high] == 0}] "[llength $high] pins above M7[expr {[llength $high] ? ": [lrange $high 0 3]" : ""}]"

# routing layers in the database
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni $path_codes} continue
    if {[[$decoder getLayer] getRoutingLevel] > [$limit_layer getRoutingLevel]} {
      lappend wired [plain [$net getName]]
      break
    }
  }
}
judge routing/wires [expr {[llength $wired] == 0}] \
  "[llength $wired] signal nets wired above M7[expr {[llength $wired] ? ": [lrange $wired 0 3]" : ""}]"
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
  set max_name [[$tech findRoutingLayer $max_level] getName]
  judge routing/setting [expr {$max_level <= [$limit_layer getRoutingLevel]}] "the database routes signals up to $max_name"
} else {
  judge routing/setting 1 "the database sets no routing layers yet; the flow's settings stand"
}

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supply/pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins on no supply net[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires [expr {$net eq "NULL" ? 0 : [llength [$net getSWires]]}]
  judge supply/$net_name [expr {$wires > 0}] "$wires special wirings on $net_name"
}

# scan chains
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { return scan }
  if {[string match DLL* $master]} { return lockup }
  if {[string match DFF* $master]} { return plain }
  if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} { return buffer }
  return other
}

# the scan elements that a net feeds, through repair buffers
proc scan_sinks {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      scan   { if {$pin eq "SI"} { lappend found $inst } }
      lockup { if {$pin eq "D"} { lappend found $inst } }
      buffer {
        if {$depth < 8} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend found {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  return $found
}

# whether a net comes from the scan_en port through buffers
proc from_scan_enable {net depth} {
  foreach bterm [$net getBTerms] {
    if {[plain [$bterm getName]] eq "scan_en"} {
      return 1
    }
  }
  if {$depth >= 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [kind [$iterm getInst]] eq "buffer"} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [from_scan_enable [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

# an AND gate that passes the chain's last bit only in shift mode
proc output_gate {inst from} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $from && [$iterm getNet] ne "NULL"} {
      return [from_scan_enable [$iterm getNet] 0]
    }
  }
  return 0
}

proc scan_outputs {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [plain [$bterm getName]]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[kind [$iterm getInst]] ne "buffer" && ![output_gate [$iterm getInst] $iterm]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_outputs [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock port that reaches a register, through buffers and clock gates
proc clock_root {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK}} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return none
}

set chains {}
set problems {}
set on_chain [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set previous_root ""
  set lockup_since 0
  set end ""
  for {set step 0} {$step < 1000000} {incr step} {
    set outputs [scan_outputs $net 0]
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] > 1} {
      lappend problems "chain $index forks after $flops flops"
      break
    }
    if {[llength $sinks] == 0} {
      set end $outputs
      break
    }
    set element [lindex $sinks 0]
    if {[dict exists $on_chain $element]} {
      lappend problems "chain $index meets [plain [$element getName]] again"
      break
    }
    dict set on_chain $element $index
    if {[kind $element] eq "lockup"} {
      set lockup_since 1
    } else {
      incr flops
      set root [clock_root $element]
      if {$previous_root ne "" && $root ne $previous_root && !$lockup_since} {
        lappend problems "chain $index passes from $previous_root to $root at [plain [$element getName]] with no lockup latch"
      }
      set previous_root $root
      set lockup_since 0
    }
    set net [output_net $element]
    if {$net eq "NULL"} {
      lappend problems "chain $index stops at [plain [$element getName]]"
      break
    }
  }
  if {[llength $end] != 1 || [lindex $end 0] ne "scan_out\[$index\]"} {
    lappend problems "chain $index from scan_in\[$index\] ends at [expr {$end eq "" ? "no port" : $end}] after $flops flops"
  }
  lappend chains $flops
}
set stray {}
set plain_flops {}
foreach inst [$block getInsts] {
  switch [kind $inst] {
    scan   { if {![dict exists $on_chain $inst]} { lappend stray [plain [$inst getName]] } }
    plain  { lappend plain_flops $inst }
  }
}
# only the reset synchronizers, whose flops have an asynchronous reset, stay out of the chains
set unscanned {}
foreach inst $plain_flops {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend unscanned [plain [$inst getName]]
  }
}
set stitched [expr {[tcl::mathop::+ 0 {*}$chains] > 0}]
judge scan/chains [expr {$stitched && [llength $chains] == 8 && [llength $problems] == 0}] \
  "[llength $chains] chains of [join $chains {, }] flops[expr {$stitched ? "" : ", not stitched"}][expr {[llength $problems] ? ": [lrange $problems 0 3]" : ""}]"
# the shift takes as many cycles as the longest chain
if {$stitched && [llength $chains] > 0} {
  set longest [tcl::mathfunc::max {*}$chains]
  set shortest [tcl::mathfunc::min {*}$chains]
  set allowed [expr {max(1, int(0.01 * $longest))}]
  judge scan/balance [expr {$longest - $shortest <= $allowed}] "chains of $shortest to $longest flops, at most $allowed apart"
} else {
  judge scan/balance 0 "no stitched chain"
}
judge scan/coverage [expr {[llength $stray] == 0 && [llength $unscanned] == 0}] \
  "[llength $stray] scan flops on no chain, [llength $unscanned] flops without scan, [llength $plain_flops] plain flops in all[expr {[llength $stray] + [llength $unscanned] ? ": [lrange [concat $stray $unscanned] 0 3]" : ""}]"

finish
