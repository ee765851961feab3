source flow/settings.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/settings/macro_gates.tcl
source flow/load.tcl
source flow/macro_gates.tcl
read_stage $out/scan/$design.odb
set_parasitics
set block [ord::get_db_block]
file mkdir $out/place

# the RTL's constants, one tie cell a load
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie /]] 0]
}

# every switching port gets a buffer beside its pin
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Each macro's clock gate goes beside its macro's clock pin, at the size that the tree starts from.
# The clock gates are barred from repair by dont_use and skipped by the ECO's swaps, so no repair
# resizes it; an odb dont_touch would stop the scan enable tree from reaching its test enable. The clocks are ideal until the tree, so the gates' clock pins get the
# latency that the tree gives them, the macros' lead and the gate's delay ahead of the registers,
# and the macros' clock pins the lead: each enable cone is judged on its real capture edge.
set dbu [$block getDbUnitsPerMicron]
set macro_gate_master [[ord::get_db] findMaster $macro_gate_cell]
set macro_gates 0
foreach pair [macro_gate_pairs] {
  lassign $pair gate macro
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  $gate swapMaster $macro_gate_master
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {$pin_x - [$macro_gate_master getWidth] - $dbu / 2}]
  } else {
    set x [expr {$pin_x + $dbu / 2}]
  }
  $gate setLocation $x [expr {$pin_y - [$macro_gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  set_clock_latency [expr {-($macro_clock_lead + $macro_gate_delay)}] [get_pins "[$gate getName]/CLK"]
  set_clock_latency [expr {-$macro_clock_lead}] [get_pins "[$macro getName]/clk"]
  incr macro_gates
}
puts "place: $macro_gates macro clock gates beside their macros' clock pins"

# chains by location, then the electrical rules and setup at the slow corner
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
detailed_placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# repair buffers and clones come without supply connections
global_connect

write_db $out/place/$design.odb
write_verilog $out/place/$design.v
write_def $out/place/$design.def

# reports
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out/place/setup_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/place/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/place/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place/electrical.rpt

# the macro gates' enable cones by role, the window banks first: setup and hold
set channel [open $out/place/macro_enables.rpt w]
puts $channel [format "%-18s %5s %10s %10s" role gates "setup ps" "hold ps"]
foreach {role pins} [macro_enable_groups] {
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  puts $channel [format "%-18s %5d %10.1f %10.1f" $role [llength $pins] $setup $hold]
}
close $channel
report_checks -path_delay max -to [concat {*}[dict values [macro_enable_groups]]] -group_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/place/macro_enable_paths.rpt
report_design_area > $out/place/area.rpt

# utilization of the L core: cells, taps and macros over the core polygon
set points [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
for {set index 0} {$index < [$points size]} {incr index} {
  set this [$points get $index]
  set next [$points get [expr {($index + 1) % [$points size]}]]
  set core_area [expr {$core_area + double([$this x]) * [$next y] - double([$next x]) * [$this y]}]
}
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {abs($core_area) / 2.0 / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [open $out/place/summary.txt w]
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "utilization_pct [format %.1f $utilization]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]]"
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts $summary "wns_ps [format %.1f [expr {min($worst, 0)}]]"
puts $summary "tns_ps [format %.1f $total]"
puts $summary "worst_hold_ps [format %.1f $hold]"
close $summary
puts "place: WNS [format %.1f [expr {min($worst, 0)}]] ps, TNS [format %.1f $total] ps, worst hold [format %.1f $hold] ps, utilization [format %.1f $utilization]%"
