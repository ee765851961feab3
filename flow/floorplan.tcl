source flow/settings.tcl
source flow/settings/floorplan.tcl
source flow/load.tcl
read_stage $out/synth/$design.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc fmt {value} {
  return [format %.3f $value]
}

# macros by role
set roles {
  window_bank    {^g_window_bank\[(\d+)\]\.}
  template_store {^g_template_store\[(\d+)\]\.}
  edge_cost      {^g_edge_cost\[(\d+)\]\.}
  result_store   {^u_result_store\.}
  candidate      {^u_candidate_store\.}
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set matched 0
  foreach {role pattern} $roles {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> index]} {
      if {![info exists index] || $index eq ""} {
        set index 0
      }
      dict set macros $role $index $inst
      set matched 1
      unset index
      break
    }
  }
  if {!$matched} {
    error "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
  }
}
foreach {role count} {window_bank 16 template_store 2 edge_cost 4 result_store 1 candidate 1} {
  if {![dict exists $macros $role] || [dict size [dict get $macros $role]] != $count} {
    error "floorplan: expected $count macros for $role"
  }
}

# the macros' pins lie on M4 tracks when the first pin's centre does
proc on_track {inst y direction} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
  }
  set tracks [expr {($y + $centre - 0.012) / 0.048}]
  set tracks [expr {$direction eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {0.012 + $tracks * 0.048 - $centre}]
}

# Macros of one column stand one gap apart: the kit's macros have a signal pin on M4 one pitch from
# their south edge, and a wire on it must keep the wide-metal spacing to the obstruction of the macro
# below. The gap is that spacing less the pin's clearance on both sides, rounded up to the M4 pitch so
# that the next macro's pins stay on tracks.
set m4 [[[ord::get_db] getTech] findLayer M4]
proc pin_clearance {master} {
  set low 1e12
  set high -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  return [list $low [expr {[$master getHeight] - $high}]]
}
proc column_gap {lower upper} {
  global m4
  set wide [$m4 getSpacing 1000000 0]
  set pitch [$m4 getPitch]
  set below [lindex [pin_clearance [$lower getMaster]] 1]
  set above [lindex [pin_clearance [$upper getMaster]] 0]
  set need [expr {max(0, $wide - min($below, $above))}]
  return [um [expr {int(ceil(double($need) / $pitch)) * $pitch}]]
}

# a column of macros, listed bottom to top, each the pin gap above the one below, or a larger gap
# given in M4 pitches
proc place_column {insts x y orientation {direction up} {gap_pitches 0}} {
  global m4
  set y [on_track [lindex $insts 0] $y $direction]
  set below ""
  foreach inst $insts {
    lassign [macro_size $inst] width height
    if {$below ne ""} {
      set y [expr {$y + max([column_gap $below $inst], $gap_pitches * [um [$m4 getPitch]])}]
    }
    place_macro -macro_name [$inst getName] -location [list [fmt $x] [fmt $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height}]
    set below $inst
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc macro_at {role index} {
  global macros
  return [dict get $macros $role $index]
}

proc macro_box {role index} {
  set box [[macro_at $role $index] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline: the frozen polygons, and the utilization the synthesized area gives them
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $die_polygon - - die_width - - notch_y notch_x - - die_height
lassign $core_polygon core_x0 core_y0 core_x1 - - notch_core_y notch_core_x - - core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_rows [expr {round($core_height / $row_height)}]
if {abs($core_rows * $row_height - $core_height) > 1e-6} {
  error "floorplan: the core's height [fmt $core_height] um is not a whole number of rows"
}
set core_area [expr {$core_width * $core_height - ($core_x1 - $notch_core_x) * ($core_y1 - $notch_core_y)}]
puts "outline: cells [fmt $cell_area] um2, macros [fmt $macro_area] um2, core [fmt $core_area] um2,\
  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% utilized after synthesis"
puts "outline: die [fmt $die_width] x [fmt $die_height] um, notch from x [fmt $notch_x] y [fmt $notch_y]"

# the south row of macros (window cluster, edge-cost block, result store) must fit the core
lassign [macro_size [macro_at window_bank 0]] bank_width bank_height
lassign [macro_size [macro_at edge_cost 0]] cost_width cost_height
lassign [macro_size [macro_at result_store 0]] result_width result_height
set least_width [expr {4 * $bank_width + 2 * $pin_channel + $lane_channel + 2 * $cost_width + $edge_cost_channel \
                       + $result_width + 2 * $min_macro_gap}]
if {$core_width < $least_width} {
  error "floorplan: the core's [fmt $core_width] um are narrower than the macros' [fmt $least_width] um"
}

# this OpenROAD takes the L polygon as the die, and makes rows only inside its core polygon
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $kit/openRoad/make_tracks.tcl

# window cluster in the northwest: half 0 in the west columns, half 1 in the east ones, inner columns
# facing the lane channel and outer columns facing the pin channels behind the inner ones
set bank_gap [column_gap [macro_at window_bank 0] [macro_at window_bank 1]]
set cluster_height [expr {5 * $bank_height + 4 * $bank_gap}]
set cluster_y [expr {$core_y1 - $cluster_height}]
set west_outer_x $core_x0
set west_inner_x [expr {$west_outer_x + $bank_width + $pin_channel}]
set east_inner_x [expr {$west_inner_x + $bank_width + $lane_channel}]
set east_outer_x [expr {$east_inner_x + $bank_width + $pin_channel}]
set cluster_x1 [expr {$east_outer_x + $bank_width}]

proc banks {first} {
  return [lmap index [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {macro_at window_bank $index}]
}
place_column [concat [banks 0] [macro_at template_store 0]] $west_inner_x $cluster_y MY down
place_column [banks 4] $west_outer_x $cluster_y MY down
place_column [concat [banks 8] [macro_at template_store 1]] $east_inner_x $cluster_y R0 down
place_column [banks 12] $east_outer_x $cluster_y R0 down

# Edge-cost block: two facing columns, each row one page, its top store west and its left store east,
# so both reads of a split mode meet at one height. The west column stands the least gap east of the
# window cluster and the east column against the core's east edge under the notch, so the channel
# between them is one area for the rank pipeline: split_eval at the pins, then sort_net and
# split_rank, with no macro between consecutive stages. Each column fills the height under the
# notch, its two macros standing the rest apart under a hard blockage that wires cross on M2 to M4.
set cost_west_x [expr {$core_x0 + ceil(($cluster_x1 + $min_macro_gap - $core_x0) / $site_width - 1e-6) * $site_width}]
set cost_east_x [expr {$core_x0 + floor(($core_x1 - $cost_width - $core_x0) / $site_width + 1e-6) * $site_width}]
set cost_y0 [on_track [macro_at edge_cost 0] $core_y0 up]
set pitch_um [um [$m4 getPitch]]
set cost_gap_pitches [expr {int(floor(($notch_core_y - $cost_y0 - 2 * $cost_height) / $pitch_um + 1e-6))}]
place_column [list [macro_at edge_cost 0] [macro_at edge_cost 1]] $cost_west_x $core_y0 MY up $cost_gap_pitches
place_column [list [macro_at edge_cost 2] [macro_at edge_cost 3]] $cost_east_x $core_y0 R0 up $cost_gap_pitches
set cost_x1 [expr {$cost_east_x + $cost_width}]
set cost_y1 [lindex [macro_box edge_cost 1] 3]
set channel_x0 [expr {$cost_west_x + $cost_width}]
set channel_x1 $cost_east_x

# Result and candidate stores: one column at the middle of the channel, pins west, on the south edge
# beside the blender pins, where the selector ends the rank pipeline. This end gave 40 ps less
# setup miss before repair at global route than the north end under the notch (runs fp-south, fp-north).
lassign [macro_size [macro_at candidate 0]] candidate_width candidate_height
set store_x [snap [expr {($channel_x0 + $channel_x1 - $result_width) / 2.0}] $site_width]
place_column [list [macro_at result_store 0] [macro_at candidate 0]] $store_x $core_y0 R0 up

# keep-outs
set hard_blockages {}
proc blockage {x0 y0 x1 y1 {soft 0}} {
  global block dbu hard_blockages
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
    return
  }
  lappend hard_blockages [list $x0 $y0 $x1 $y1]

  # no rows under a hard keep-out, so no tap or endcap lands there
  set x0 [expr {round($x0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# pin channels carry only wires
set outer_bottom [lindex [macro_box window_bank 4] 1]
set outer_top [lindex [macro_box window_bank 7] 3]
blockage [expr {$west_outer_x + $bank_width}] $outer_bottom $west_inner_x $outer_top
blockage [expr {$east_inner_x + $bank_width}] $outer_bottom $east_outer_x $outer_top

# soft keep-outs at the mouths of the channels between facing macros
set inner_bottom [lindex [macro_box window_bank 0] 1]
blockage [expr {$west_inner_x + $bank_width}] [expr {$inner_bottom - $mouth_depth}] $east_inner_x $inner_bottom 1

# the gap between the two macros of each edge-cost column carries wires only
foreach {lower upper} {0 1 2 3} {
  lassign [macro_box edge_cost $lower] x0 y0 x1 y1
  blockage $x0 $y1 $x1 [lindex [macro_box edge_cost $upper] 1]
}

# pins by interface, each group spread in bus order over its edge segment on the edge's pin layer:
# the loader's links on the west edge below the window cluster, the template link on the north
# edge over the lane channel, the syntax link on the notch's south edge over the rank channel, and
# the south edge split between the control port, then clocks, resets and scan west of the edge-cost
# block, and the blender under the rank channel
proc place_edge_pins {patterns edge from to} {
  global die_width die_height notch_y pin_layer_horizontal pin_layer_vertical
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  if {$edge eq "west"} {
    set layer $pin_layer_horizontal
  } else {
    set layer $pin_layer_vertical
  }
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) / [llength $ports]}]
  if {$step < 2 * $pitch} {
    error "floorplan: [llength $ports] pins do not fit $edge from [fmt $from] to [fmt $to]"
  }
  set along [expr {$from + $step / 2.0}]
  foreach port $ports {
    set track [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  {set location [list 0.150 [fmt $track]]; set size {0.300 0.024}}
      south {set location [list [fmt $track] 0.150]; set size {0.024 0.300}}
      north {set location [list [fmt $track] [fmt [expr {$die_height - 0.150}]]]; set size {0.024 0.300}}
      notch {set location [list [fmt $track] [fmt [expr {$notch_y - 0.150}]]]; set size {0.024 0.300}}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set along [expr {$along + $step}]
  }
}
set loader_top [expr {$cluster_y - 2.0}]
set loader_mid [expr {$core_y0 + 0.4 * ($loader_top - $core_y0)}]
place_edge_pins {ref_*} west [expr {$loader_mid + 1.0}] $loader_top
place_edge_pins {cand_*} west [expr {$core_y0 + 2.0}] $loader_mid
place_edge_pins {tmpl_*} north [expr {$west_inner_x + $bank_width + 2.0}] [expr {$east_inner_x - 2.0}]
place_edge_pins {syn_*} notch [expr {$notch_x + 2.0}] [expr {$channel_x1 - 2.0}]
set south_split [expr {0.55 * $cost_west_x}]
place_edge_pins {csr_aw* csr_w* csr_b* csr_ar* csr_r*} south [expr {$core_x0 + 2.0}] $south_split
place_edge_pins {scan_en scan_in* scan_out* rst_n ctl_rst_n clk ctl_clk} south [expr {$south_split + 2.0}] [expr {$cost_west_x - 2.0}]
place_edge_pins {blend_*} south [expr {$channel_x0 + 2.0}] [expr {$channel_x1 - 2.0}]

set unplaced [lmap term [$block getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced]} {
  error "floorplan: pins without an edge: $unplaced"
}

# taps, with rows cut beside the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# spacing: macros abut, keep the minimum gap or leave a hard keep-out between them, to each other and
# to the core edge; place_macro puts the pins on M4 tracks, so a gap under one row height is abutment
proc gap_allowed {gap x0 y0 x1 y1} {
  global row_height min_macro_gap hard_blockages
  if {$gap < $row_height || $gap >= $min_macro_gap - 0.001} {
    return 1
  }
  foreach keep_out $hard_blockages {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$kx0 <= $x0 + 0.05 && $ky0 <= $y0 + 0.05 && $kx1 >= $x1 - 0.05 && $ky1 >= $y1 - 0.05} {
      return 1
    }
  }
  return 0
}

set boxes [list [list notch $notch_core_x $notch_core_y $core_x1 $core_y1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set spacing_errors 0
foreach first [lrange $boxes 1 end] {
  lassign $first name ax0 ay0 ax1 ay1
  set edges [list \
    west [expr {$ax0 - $core_x0}] $core_x0 $ay0 $ax0 $ay1 \
    south [expr {$ay0 - $core_y0}] $ax0 $core_y0 $ax1 $ay0 \
    east [expr {$core_x1 - $ax1}] $ax1 $ay0 $core_x1 $ay1 \
    north [expr {$core_y1 - $ay1}] $ax0 $ay1 $ax1 $core_y1]
  foreach {edge gap x0 y0 x1 y1} $edges {
    if {![gap_allowed $gap $x0 $y0 $x1 $y1]} {
      puts "floorplan: $name is [fmt $gap] um from the core's $edge edge"
      incr spacing_errors
    }
  }
  foreach second $boxes {
    lassign $second other bx0 by0 bx1 by1
    if {$other eq $name || ($other ne "notch" && [string compare $name $other] > 0)} {
      continue
    }
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$x_gap > 0 && $y_gap < 0} {
      set allowed [gap_allowed $x_gap [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set gap $x_gap
    } elseif {$y_gap > 0 && $x_gap < 0} {
      set allowed [gap_allowed $y_gap [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set gap $y_gap
    } else {
      continue
    }
    if {!$allowed} {
      puts "floorplan: $name and $other are [fmt $gap] um apart"
      incr spacing_errors
    }
  }
}
if {$spacing_errors} {
  error "floorplan: $spacing_errors macro gaps between zero and $min_macro_gap um without a keep-out"
}

file mkdir $out/floorplan
write_db $out/floorplan/$design.odb
puts "floorplan: die [fmt $die_width] x [fmt $die_height] um, core [fmt [expr {$core_width * $core_height - ($core_x1 - $notch_core_x) * ($core_y1 - $notch_core_y)}]] um2, [llength [$block getRows]] rows"
