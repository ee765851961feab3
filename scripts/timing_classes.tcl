# Timing of a routed database by clock group and by path class, at one corner and one mode.
#
# Every setup endpoint is read, once, by its worst path. Each is put in a clock
# group (launch and capture clock, ports by interface, resets) and, inside the core clock, in a
# class by its endpoint register, or by its startpoint where the endpoint is a macro pin or a top
# level boundary register that names no unit. The enables of the macros' clock gates are classes
# of their own, by the macros they clock, listed first. For each group and class it writes the endpoints
# below the bound, their total negative slack and the worst path with its cell stages and its
# wire (the Manhattan length from each driver to the next pin on the path), and what that path
# would read with every one of its cells in SLVT: the cells are swapped to their SLVT twins, the
# endpoint is timed again, and the cells are put back. The worst hold slack of each group is read
# on the same classes.
#
# usage: CORNER=SS MODE=func CORE_PERIOD_PS=833 ODB=... SPEF=... RESULT=file.tsv \
#        openroad -no_init -exit scripts/timing_classes.tcl
# The corner's Liberty comes from build/kit/asap7 as the flow reads it. BOUND_PS (default 10) is
# the slack bound.

set kit build/kit/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set bound [expr {[info exists ::env(BOUND_PS)] ? $::env(BOUND_PS) : 10.0}]
foreach name {CORE_PERIOD_PS ODB SPEF RESULT} {
  if {![info exists ::env($name)]} {
    puts "timing classes: FAIL, $name is not set"
    exit 1
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
suppress_message STA 1212

# the flow's views: both flavours, the macros' typical view
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram7_128x64 fakeram7_64x256 fakeram_32x46}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $kit/lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $kit/lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $kit/lib/$macro.lib
}
read_db $::env(ODB)
# SPEF=placement estimates the wires from the placement, for a database without routing
if {$::env(SPEF) eq "placement"} {
  source $kit/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
# PROPAGATED=0 times a database without a clock tree with ideal clocks, as the flow's placement does
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] ? $::env(PROPAGATED) : 1}]
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# classes inside the core clock, first match on the endpoint register's name
set classes {
  {sort network}                   {^u_sort_net\. ^pair_cost ^order_[ab]_reg}
  {split evaluator}                {^u_split_eval\. ^cost_[ab]_reg}
  {window read}                    {^u_window_read\. ^lane_line_reg ^lane_template_reg}
  {lanes}                          {^u_lane_array\. ^difference_reg ^difference_tag_reg}
  {prefix accumulator}             {^u_prefix_accum\. ^edge_cost_write}
  {split rank}                     {^u_split_rank\.}
  {selector}                       {^u_selector\. ^blend_load_data}
}
# the macros by role, for paths that start at one
set macro_roles {
  {window read}     {^g_window_bank ^g_template_store}
  {split evaluator} {^g_edge_cost}
  {split rank}      {^u_result_store}
  {selector}        {^u_candidate_store}
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc match_first {name table} {
  foreach {class patterns} $table {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $class
      }
    }
  }
  return ""
}

# a pin's instance, or "" for a top level port, whose name has no hierarchy divider
proc pin_cell {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  return [get_cells -quiet -of_objects $pin]
}

proc pin_instance {pin} {
  set cell [pin_cell $pin]
  return [expr {$cell eq "" ? "" : [plain [get_full_name $cell]]}]
}

proc is_macro_pin {pin} {
  set cell [pin_cell $pin]
  return [expr {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]}]
}

# port interface by prefix
proc interface {name} {
  foreach prefix {ref_ cand_ tmpl_ syn_ blend_ csr_ scan_} {
    if {[string match $prefix* $name]} {
      return [string trimright $prefix _]
    }
  }
  return $name
}

# the macros' clock gates, by the macros they clock: the window banks' enable cone first
set enable_roles {
  {window banks}     {^g_window_bank}
  {template stores}  {^g_template_store}
  {edge-cost stores} {^g_edge_cost}
  {result store}     {^u_result_store}
  {candidate store}  {^u_candidate_store}
}

proc enable_class {instance} {
  global enable_roles
  if {![regexp {(u_sram|_store)\.u_gate\.u_icg$} $instance]} {
    return ""
  }
  set role [match_first $instance $enable_roles]
  return [expr {$role eq "" ? "" : "enable $role"}]
}

proc classify {path_end} {
  global classes macro_roles
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_name [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}]
  set end_name [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]
  set start_port [expr {[pin_cell $start] eq ""}]
  set end_port [expr {[pin_cell $end] eq ""}]
  if {$start_port} {
    set port [get_full_name $start]
    if {$port in {rst_n ctl_rst_n}} {
      return [list resets $port]
    }
    return [list "inputs [interface $port]" $end_name]
  }
  if {$end_port} {
    return [list "outputs [interface [get_full_name $end]]" $start_name]
  }
  if {$start_name ne $end_name} {
    return [list "$start_name to $end_name" ""]
  }
  if {$end_name ne "clk"} {
    return [list $end_name ""]
  }
  set class [enable_class [pin_instance $end]]
  if {$class ne ""} {
    return [list "clk $class" ""]
  }
  set class [match_first [pin_instance $end] $classes]
  if {$class eq "" || [is_macro_pin $end]} {
    set from_macro [expr {[is_macro_pin $start] ? [match_first [pin_instance $start] $macro_roles] : ""}]
    if {$from_macro ne ""} {
      set class $from_macro
    } elseif {$class eq ""} {
      set class [match_first [pin_instance $start] $classes]
    }
  }
  if {$class eq ""} {
    set class control
  }
  return [list "clk $class" ""]
}

proc pin_xy {pin} {
  global block dbu
  set cell [pin_cell $pin]
  if {$cell eq ""} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set box [$bterm getBBox]
  } else {
    set box [[sta::sta_to_db_inst $cell] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# cells, stages and wire of one path
proc path_shape {path_end} {
  set points [get_property $path_end points]
  set cells {}
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set instance [pin_instance $pin]
    if {$previous ne "" && [pin_instance $previous] ne $instance} {
      lassign [pin_xy $previous] x0 y0
      lassign [pin_xy $pin] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$instance ne "" && [get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [pin_cell $pin]]
    }
    set previous $pin
  }
  return [list $cells $wire]
}

# the slack of one endpoint with a path's cells in SLVT, then the cells put back
proc slvt_slack {end cells} {
  set swapped {}
  foreach name $cells {
    set instance [get_cells $name]
    set master [get_property $instance ref_name]
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $twin]} {
        replace_cell $instance [lindex $twin 0]
        lappend swapped $instance $master
      }
    }
  }
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports $end]
  }
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]
  foreach {instance master} $swapped {
    replace_cell $instance [lindex [get_lib_cells */$master] 0]
  }
  return [list $slack [expr {[llength $swapped] / 2}]]
}

# worst path of every endpoint
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9 \
  -sort_by_slack]
set below 0
set groups [dict create]
foreach path_end $path_ends {
  lassign [classify $path_end] group detail
  set slack [get_property $path_end slack]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 tns 0.0 worst $path_end slack $slack]
  }
  if {$slack < $bound} {
    incr below
    dict with groups $group {
      incr count
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
      }
    }
  }
}

# Every group's figures and its worst path's shape are read first, since a cell swap invalidates
# the timer's paths; the SLVT reading then finds each endpoint's path again.
set rows {}
set enables [lmap {role pattern} $enable_roles {string cat "clk enable " $role}]
set order [concat [lmap group $enables {expr {[dict exists $groups $group] ? $group : [continue]}}] \
  [lsort [lmap group [dict keys $groups] {expr {$group in $enables ? [continue] : $group}}]]]
foreach group $order {
  set entry [dict get $groups $group]
  set path_end [dict get $entry worst]
  lassign [path_shape $path_end] cells wire
  set end [get_full_name [get_property $path_end endpoint]]
  lappend rows [list $group [dict get $entry count] [dict get $entry tns] [dict get $entry slack] \
    [plain [get_full_name [get_property $path_end startpoint]]] $end $cells $wire]
}
# the worst hold slack of each group, on the same classes, once the setup paths are read
set hold_worst [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
  set group [lindex [classify $path_end] 0]
  set slack [get_property $path_end slack]
  if {![dict exists $hold_worst $group] || $slack < [dict get $hold_worst $group]} {
    dict set hold_worst $group $slack
  }
}

set result [open $::env(RESULT) w]
puts $result [join {corner mode group endpoints_below tns_ps worst_ps startpoint endpoint stages wire_um slvt_ps slvt_cells
  hold_ps} "\t"]
foreach row $rows {
  lassign $row group count tns slack start end cells wire
  lassign [slvt_slack $end $cells] slvt swapped
  puts $result [join [list $corner $mode $group $count [format %.1f $tns] [format %.1f $slack] $start [plain $end] \
    [llength $cells] [format %.1f $wire] [format %.1f $slvt] $swapped \
    [expr {[dict exists $hold_worst $group] ? [format %.1f [dict get $hold_worst $group]] : "-"}]] "\t"]
}
close $result
puts "timing classes: $below of [llength $path_ends] endpoints below $bound ps at $corner in $mode, [dict size $groups] groups"
