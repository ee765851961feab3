source flow/settings.tcl
source flow/settings/tree.tcl
source flow/settings/route.tcl
set corners {SS FF}
source flow/load.tcl
source flow/reports.tcl
source flow/macro_enables.tcl
set ::clock_tree_built 1
read_stage $out/cts/$design.odb
set_parasitics
set block [ord::get_db_block]
file mkdir $out/route

# The constraints, read again once the wires are known: the port delays' reference register is
# chosen on them, and the flow leaves the scan enable free as read_stage does.
proc read_constraints {} {
  global sdc
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
}

# global route, judged by its overflow
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/route/congestion.rpt -verbose} message]} {
  write_db $out/route/${design}_congested.odb
  error "route: global route left overflow, see $out/route/congestion.rpt: $message"
}
estimate_parasitics -global_routing
# the port delays' reference register chosen on the global routes, ahead of every repair
read_constraints
report_timing_summary "global route" $out/route/summary_global.txt

# Electrical repair on the global routes, with a margin: the extracted slews of long nets read
# about 9% above their global-route estimates (runs route-2, signoff-2).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Setup on the global routes. Buffer removal is left out: when the repair restores a removed buffer
# inside an incremental global route, the router's edge usage counter wraps below zero and the
# route stops on GRT-0229 with usage=65535, a fault of the router (runs exp-gr-a, exp-gr-b).
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $out/route/congestion_repair_setup.rpt
estimate_parasitics -global_routing
report_timing_summary "global route, setup repaired" $out/route/summary_global_setup.txt

# hold at both corners
set before_hold [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_dont_use [get_lib_cells $hold_cells]
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary "global route, repaired" $out/route/summary_global_repaired.txt
report_path_classes $out/route/paths_global.rpt
report_macro_enables $out/route/macro_enables_global.rpt

# the clock trees at global route, with the hold buffers of the stage and of this one by class
set report_folder $out/route
source flow/tree_report.tcl

# antennas: the kit's technology LEF states no antenna rules, so this is expected to find none
check_antennas -report_file $out/route/antenna_global.rpt

# detailed route
detailed_route -droute_end_iter $route_iterations \
  -output_drc $out/route/drc.rpt -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $out/route/antenna.rpt

# the routed database and DEF go out before extraction, which drops the router's patches
write_db $out/route/$design.odb
write_def $out/route/$design.def

# parasitics from the kit's extraction rules, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/route/$design.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/route/$design.spef
}
# the port delays' reference register chosen again, on the routed wires, as in the ECO and sign-off
read_constraints

# reports
set violations 0
if {[file exists $out/route/drc.rpt]} {
  set channel [open $out/route/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
report_wire_length -net * -detailed_route -file $out/route/wire_length.txt
set wire_length 0.0
set channel [open $out/route/wire_length.txt]
foreach line [lrange [split [read $channel] "\n"] 1 end] {
  if {[llength $line] >= 3} {
    set wire_length [expr {$wire_length + [lindex $line 2]}]
  }
}
close $channel
puts [format "route: %d DRC violations, %.0f um of signal wire" $violations $wire_length]
report_path_classes $out/route/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route/electrical.rpt
report_clock_skew -setup -digits 1 > $out/route/skew.rpt
report_clock_skew -hold -digits 1 >> $out/route/skew.rpt
report_macro_leads $out/route/macro_clock.rpt
report_macro_enables $out/route/macro_enables.rpt
report_timing_summary "routed, extracted" $out/route/summary.txt [list drc_violations $violations \
  wire_length_um [format %.0f $wire_length] hold_buffers $hold_buffers]
