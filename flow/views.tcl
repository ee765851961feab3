source flow/settings.tcl
source flow/settings/tree.tcl
source flow/settings/views.tcl
set view $::env(VIEW)
set corners [expr {$view eq "liberty" ? [list $::env(VIEW_CORNER)] : {SS}}]
source flow/load.tcl
set ::clock_tree_built 1
file mkdir $out/views

proc die_corners {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point x] [$point y]]
  }
  return $corners
}

# The abstract's obstructions fill the bounding box on every layer. This block is L-shaped, so
# each of them is cut down to the rectangles of the die polygon, which leaves the notch free for
# its neighbour. The kit's technology LEF has no OVERLAP layer to draw the outline on.
proc die_rectangles {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corners [die_corners]
  set xs [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]]
  set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
  set rectangles {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set start ""
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      set inside [point_inside $corners [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      if {$inside && $start eq ""} {
        set start $x0
      }
      if {!$inside && $start ne ""} {
        lappend rectangles [list $start $y0 $x0 $y1]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend rectangles [list $start $y0 [lindex $xs end] $y1]
    }
  }
  return [list [lmap rectangle $rectangles {lmap value $rectangle {expr {$value / double($dbu)}}}] $dbu]
}

proc point_inside {corners x y} {
  set inside 0
  set count [llength $corners]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners $index] x0 y0
    lassign [lindex $corners [expr {($index + 1) % $count}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / double($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc lshape_abstract {source target} {
  lassign [die_rectangles] rectangles dbu
  set channel [open $source]
  set text [read $channel]
  close $channel
  set box [ord::get_db_block]
  set box [$box getDieArea]
  set whole [format {RECT  %s %s %s %s ;} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set whole [regsub -all {\.0\M} $whole ""]
  set cut [join [lmap rectangle $rectangles {format {RECT  %g %g %g %g ;} {*}$rectangle}] "\n     "]
  if {[string first $whole $text] < 0} {
    error "views: the abstract has no obstruction over the die's bounding box ($whole)"
  }
  set text [string map [list $whole $cut] $text]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

# Layout views: the GDS as streamed, an abstract of the block, the final netlist and the
# parasitics extracted from the final database.
if {$view eq "layout"} {
  read_stage $out/final/$design.odb
  file copy -force $out/final/$design.gds $out/views/$design.gds
  file copy -force $out/final/$design.v $out/views/$design.v
  write_abstract_lef -bloat_occupied_layers $out/views/$design.abstract.lef
  lshape_abstract $out/views/$design.abstract.lef $out/views/$design.lef
  file delete $out/views/$design.abstract.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/views/$design.spef
}

# One corner's timing model. OpenSTA writes it without the derates and with one clock-to-output
# delay, the latest, for early and late paths alike. The checks are therefore written again from
# the block's own timing with its derates, and a second, early model takes the earliest
# clock-to-output delays. The delay arcs stay nominal, so the top level derates them as it does its
# own cells. The driving cell and the port delays are left out of the constraints, because the
# model would count the driving cell into every arc from an input.
if {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  set source [open $sdc]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(set_driving_cell|constrain_link)\M}]
  set model_sdc $out/views/model_$corner.sdc
  set channel [open $model_sdc w]
  puts $channel [join $lines "\n"]
  close $channel
  read_db $out/final/$design.odb
  read_sdc $model_sdc
  file delete $model_sdc
  read_spef $out/views/$design.spef
  write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
    $out/views/${design}_${corner}_nominal.lib

  # Each port is timed from or to its own interface's clock, with the transitions that the views
  # allow at the pins: the largest on late paths, none on early ones, so that a scalar check reads no
  # more slack than the pin's own transition gives.
  set clock_ports [get_ports {clk ctl_clk}]
  set control_ports [get_ports {csr_* ctl_rst_n}]
  set data_ports {}
  foreach port [all_inputs] {
    if {$port ni $clock_ports && [get_full_name $port] ne "scan_en"} {
      lappend data_ports $port
    }
  }
  foreach port $data_ports {
    set_input_delay 0 -clock [expr {$port in $control_ports ? "ctl_clk" : "clk"}] $port
  }
  foreach port [all_outputs] {
    set_output_delay 0 -clock [expr {$port in $control_ports ? "ctl_clk" : "clk"}] $port
  }
  set_input_transition -max [dict get $view_data_transition $corner] $data_ports
  set_input_transition -min 0 $data_ports
  set_input_transition -max [dict get $view_clock_transition $corner] $clock_ports
  set_input_transition -min 0 $clock_ports

  # The launching edge is the last edge of the launching clock before the capturing edge for a
  # setup check, and the capturing edge itself for a hold check. The capturing edge is found from the
  # required time, so the uncertainties are taken out.
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      set_clock_uncertainty -from $from -to $to 0
    }
  }
  proc launched_delay {end launch_clock check} {
    set period [get_property [get_clocks $launch_clock] period]
    set required [expr {[$end data_required_time] * 1e12}]
    set latency [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    if {$check eq "setup"} {
      set capture [expr {$required - $latency + $margin}]
      set launch [expr {(ceil($capture / $period - 1e-6) - 1) * $period}]
    } else {
      set capture [expr {$required - $latency - $margin}]
      set launch [expr {floor($capture / $period + 1e-6) * $period}]
    }
    return [expr {[$end data_arrival_time] * 1e12 - $launch}]
  }
  set arcs [open $out/views/${design}_${corner}_arcs.tsv w]

  # input checks with the derates, one margin for each clock, as the model defines it
  foreach port $data_ports {
    set name [get_full_name $port]
    set launch_clock [expr {$port in $control_ports ? "ctl_clk" : "clk"}]
    foreach edge {rise fall} {
      foreach {delay check} {max setup min hold} {
        set margins {}
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 50 -endpoint_path_count 1] {
          if {![$end is_check] && ![$end is_gated_clock]} {
            continue
          }
          set clock [get_name [$end target_clk]]
          set latency [expr {[$end target_clk_delay] * 1e12}]
          set data [launched_delay $end $launch_clock $check]
          set margin [expr {($check eq "setup" ? $data - $latency : $latency - $data) + [$end margin] * 1e12}]
          if {![dict exists $margins $clock] || $margin > [dict get $margins $clock]} {
            dict set margins $clock $margin
          }
        }
        dict for {clock margin} $margins {
          puts $arcs [join [list $name $check $clock $edge [format %.5f $margin]] "\t"]
        }
      }
    }
  }

  # Clock-to-output delays without the derates, latest and earliest. OpenSTA's tables hold the
  # latest with no transition at the clock pin, which is measured once more to move them by.
  unset_timing_derate
  foreach {transition kinds} [list 0 {max nominal min min} [dict get $view_clock_transition $corner] {max max}] {
    set_input_transition -max $transition $clock_ports
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach clock {clk ctl_clk} {
        foreach edge {rise fall} {
          foreach {delay kind} $kinds {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $port -path_delay $delay -group_path_count 1]
            if {[llength $ends]} {
              set data [launched_delay [lindex $ends 0] $clock $check]
              puts $arcs [join [list $name $kind $clock $edge [format %.5f $data]] "\t"]
            }
          }
        }
      }
    }
  }
  close $arcs
}

# One mode's constraints at one grade (VIEW_LEVEL, with its CORE_PERIOD_PS), as the timer holds them
# on the final database. The parasitics go in first, because the port delays' reference register is
# chosen on them when the constraints are read.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set level $::env(VIEW_LEVEL)
  set sdc constraints/$mode.sdc
  read_db $out/final/$design.odb
  read_spef $out/views/$design.spef
  read_sdc $sdc
  write_sdc -no_timestamp $out/views/${level}_$mode.sdc
}

# Pin table: each signal port's edge, layer and centre. Edges are the sides of the die polygon,
# named by the way they face, so that the notch's own sides are told apart from the outline's.
if {$view eq "pins"} {
  read_db $out/final/$design.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corners [die_corners]
  set xs [lmap corner $corners {lindex $corner 0}]
  set ys [lmap corner $corners {lindex $corner 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]

  # sides of the polygon
  set sides {}
  set count [llength $corners]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners $index] x0 y0
    lassign [lindex $corners [expr {($index + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $y0 == $y1} {
      continue
    }
    set mid_x [expr {($x0 + $x1) / 2.0}]
    set mid_y [expr {($y0 + $y1) / 2.0}]
    if {$y0 == $y1} {
      set faces [expr {[point_inside $corners $mid_x [expr {$mid_y + 1}]] ? "south" : "north"}]
      set outer [expr {$y0 == $y_min || $y0 == $y_max}]
    } else {
      set faces [expr {[point_inside $corners [expr {$mid_x + 1}] $mid_y] ? "west" : "east"}]
      set outer [expr {$x0 == $x_min || $x0 == $x_max}]
    }
    set opposite [dict get {north south south north east west west east} $faces]
    lappend sides [list $x0 $y0 $x1 $y1 [expr {$outer ? $faces : "notch $opposite"}]]
  }

  # one row a signal port
  set interfaces {ref cand tmpl syn blend csr scan clock_reset}
  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set interface clock_reset
    regexp {^(ref|cand|tmpl|syn|blend|csr|scan)_} $name -> interface
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach side $sides {
      lassign $side x0 y0 x1 y1 edge
      set distance [expr {hypot($x - max(min($x0, $x1), min($x, max($x0, $x1))), \
        $y - max(min($y0, $y1), min($y, max($y0, $y1))))}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set pin_edge $edge
      }
    }
    lappend rows [list [lsearch $interfaces $interface] $name $interface [string tolower [$term getIoType]] \
      $pin_edge [[$box getTechLayer] getName] [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
  }

  set channel [open $out/views/${design}_pins.csv w]
  puts $channel "port,interface,direction,edge,layer,x_um,y_um"
  foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
    puts $channel [join [lrange $row 1 end] ","]
  }
  close $channel
}
