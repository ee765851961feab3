source flow/settings.tcl
source flow/settings/tree.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
set corners {SS FF}
source flow/load.tcl
source flow/reports.tcl
source flow/clock.tcl
read_stage $out/place/$design.odb
set_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/cts

# The macros' clock gates off the tree builder: each drives its macro's clock pin alone, and the
# trunk reaches it below (flow/settings/macro_gates.tcl).
set macro_gates {}
foreach pair [macro_gate_pairs] {
  set gate [lindex $pair 0]
  [$gate findITerm CLK] disconnect
  lappend macro_gates $pair
}
puts "cts: [llength $macro_gates] macro clock gates taken off the tree"

# Every clock gate becomes a leaf of the tree. A gate with more than gate_fanout registers, or
# with registers spread over more than gate_span, is cloned, and its registers are shared out
# among the clones by halving the group along its longer side.
proc share_out {items fanout span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || ([llength $items] <= $fanout && $width + $height <= $span)} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {[llength $items] / 2}]
  return [concat [share_out [lrange $items 0 [expr {$cut - 1}]] $fanout $span] \
    [share_out [lrange $items $cut end] $fanout $span]]
}

set gate_master [$db findMaster $gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_macro_gate_name [$inst getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set index 0
  foreach group [share_out $loads $gate_fanout [expr {$gate_span * $dbu}]] {
    if {$index == 0} {
      set instance $gate
      set net $gated
    } else {
      set instance [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$instance findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    incr index
  }
  $gate swapMaster $gate_master
}
puts "cts: [llength $gates] clock gates, $clones clones"

# A gate put at the centre of registers on both sides of a macro lands on the macro, and
# legalization then moved it next to one side, 40 to 67 um from the other (clock slew up to
# 103 ps at TT). The gates are legalized here, so that the tree builder and the check below see
# where they are.
detailed_placement
set far_loads 0
foreach inst $gates {
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_span * $dbu} {
      incr far_loads
    }
  }
}
puts "cts: $far_loads gated registers farther than $gate_span um from their gate"

# Regions: the gates and the few free registers on the core clock are shared out by location
# into regions of at most region_sinks sinks within region_span. Each region gets a driver at its
# centre, which drives the region's gates and free registers itself: in run cts-5 the builder's
# two levels below each driver took 52 ps for sinks that one BUFx16f reaches within 60 um.
set core_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
}
set region_master [$db findMaster $region_driver]
set regions {}
foreach group [share_out $sinks $region_sinks [expr {$region_span * $dbu}]] {
  set index [llength $regions]
  set driver [odb::dbInst_create $block $region_master clk_region_driver_$index]
  set net [odb::dbNet_create $block clk_region_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $core_net
  [$driver findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  set xs [lmap sink $group {lindex $sink 0}]
  set ys [lmap sink $group {lindex $sink 1}]
  $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $driver setPlacementStatus PLACED
  lappend regions [list $driver [lmap sink $group {lindex $sink 2}]]
}
puts "cts: [llength $regions] regions on the core clock"

# Macros: each macro's clock gate stands beside its clock pin (placed so at placement), and the
# trunk reaches it at the same level as the region drivers. A region driver and a register gate
# (78 ps in run cts-5) stand between that level and the registers, against the macro gate and the
# macro's pin, so the macro leads the registers; the gate's size sets the lead to
# macro_clock_lead below, and a line of buffers ahead of a gate delays a macro that leads by more.
set hookups {}
set macro_gate_master [$db findMaster $macro_gate_cell]
foreach pair $macro_gates {
  lassign $pair gate macro
  $gate swapMaster $macro_gate_master
  [$gate findITerm CLK] connect $core_net
  lappend hookups [list $macro $gate]
}

# scan chains by clock leaf
source flow/scan_restitch.tcl

# The core clock's trunk from the pin to the region drivers and macro gates
# (flow/clock_trunk.tcl). The control clock runs beside it to its sinks, and the tree builder
# builds the control tree from there.
source flow/clock_trunk.tcl
set trunk_sinks [concat [lmap region $regions {[lindex $region 0] findITerm A}] \
  [lmap hookup $hookups {[lindex $hookup 1] findITerm CLK}]]
set trunk [build_trunk clk $trunk_sinks]
set control_net [mirror_trunk ctl_clk $trunk]

# Macro leaves: a macro gate takes about 50 ps into its macro's pin, some 30 ps more than the
# buffer it replaced. On the register leaves even the fastest gate left the macros 3 to 27 ps
# short of their lead (run cts-7), and hung on the level above without a buffer, one net's 18
# loads took 16 to 26 ps of wire and spread the registers from 63 to 79 ps (run cts-8). The gates
# of each trunk leaf therefore get a leaf buffer of their own at their centre, fed from the level
# above, which the balancing below sizes for the lead.
set leaf_gates [dict create]
foreach hookup $hookups {
  set gate [lindex $hookup 1]
  set leaf_net [[$gate findITerm CLK] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaf_gates [[$iterm getInst] getName] $gate
    }
  }
}
set macro_leaves {}
set leaf_master [$db findMaster $trunk_buffer]
foreach {leaf_name gates} $leaf_gates {
  set leaf [$block findInst $leaf_name]
  if {![string match clk_trunk_*_level* $leaf_name]} {
    error "cts: macro gates hang on $leaf_name, not on a trunk leaf"
  }
  set leaf_net [[$leaf findITerm Y] getNet]
  set xs [lmap gate $gates {lindex [$gate getLocation] 0}]
  set ys [lmap gate $gates {lindex [$gate getLocation] 1}]
  set feed [[$leaf findITerm A] getNet]
  for {set level 1} {$level < $macro_leaf_lift} {incr level} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  set name clk_macro_leaf_[llength $macro_leaves]
  set net [trunk_buffer_at $leaf_master $name [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $feed]
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
  }
  lappend macro_leaves [$block findInst $name]
  set loads [lmap iterm [$leaf_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    set trunk [lsearch -all -inline -not -exact $trunk $leaf_name]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
puts "cts: [llength $macro_leaves] macro leaves for [llength $hookups] macro gates, [llength $trunk] trunk buffers left"
repair_clock_inverters
clock_tree_synthesis -clk_nets [$control_net getName] -root_buf $root_buffer \
  -buf_list $tree_buffers -no_insertion_delay -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_register_arrivals "after the trunk"

# branches balanced by size: the trunk's last level on its region drivers, then each region
# driver on its registers (flow/clock.tcl)
set leaves [trunk_leaf_buffers $trunk]
balance_trunk_leaves $leaves
report_register_arrivals "after sizing the trunk's last level"
set branches [lmap region $regions {lindex $region 0}]
set balance_buffers [balance_regions $branches]
report_register_arrivals "after balancing the regions"

# macro leads by the size of each macro leaf and gate
balance_macro_leads $macro_leaves $hookups
detailed_placement
estimate_parasitics -placement

# the registers free of gates to the mean of each clock, and the control tree to the core
# tree's mean, last, once the core tree is final
set register_delays 0
foreach clock {clk ctl_clk} {
  incr register_delays [balance_free_registers $clock]
}
set delays [balance_control]
detailed_placement
estimate_parasitics -placement
report_register_arrivals "after legalization"
report_macro_leads $out/cts/macro_clock.rpt
report_cts -out_file $out/cts/cts.rpt
report_clock_skew -setup -digits 1 > $out/cts/skew.rpt
report_clock_skew -hold -digits 1 >> $out/cts/skew.rpt
report_clock_latency -digits 1 > $out/cts/latency.rpt

# Port budgets count from the built tree, so the constraints are read again, and the scan
# enable is left free as in every flow stage.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_timing_summary "before repair" $out/cts/summary_before_repair.txt

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set before_hold [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_dont_use [get_lib_cells $hold_cells]
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "cts: $hold_buffers hold buffers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/cts/$design.odb
write_verilog $out/cts/$design.v

# reports
report_path_classes $out/cts/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts/electrical.rpt
report_macro_leads $out/cts/macro_clock.rpt
report_timing_summary "after repair" $out/cts/summary.txt [list hold_buffers $hold_buffers \
  clock_gate_clones $clones balance_buffers $balance_buffers control_delay_buffers $delays \
  register_delay_buffers $register_delays]
source flow/tree_report.tcl
