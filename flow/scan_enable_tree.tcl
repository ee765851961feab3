# The scan enable reaches every scan flop, and timing-driven placement buffered it as a chain up to
# 18 buffers deep. It is rebuilt here as a balanced tree: the loads are split in two across the longer
# side of their box, in proportion to the groups that each side needs, until a group has at most
# scan_enable_fanout of them. A buffer drives each group from its centre, and the buffers are grouped
# the same way, level by level.
set dbu [$block getDbUnitsPerMicron]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enable_root $enable_net
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable_root [[[$iterm getInst] findITerm Y] getNet]
  }
}
set enable_buffer_master [[ord::get_db] findMaster $scan_enable_buffer]

proc load_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set groups [expr {int(ceil([llength $sorted] / double($fanout)))}]
  set half [expr {int(round([llength $sorted] * double($groups / 2) / $groups))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
            [split_loads [lrange $sorted $half end] $fanout]]
}

# buffers that timing-driven placement put on the net go first
proc enable_leaves {net} {
  global old_buffers
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend leaves {*}[enable_leaves [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}
set old_buffers {}
set leaves [enable_leaves $enable_root]
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set loads {}
foreach iterm $leaves {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $enable_root
  lappend loads [concat [load_location $iterm] [list $iterm]]
}
set level 0
set enable_buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  incr level
  set next {}
  foreach group [split_loads $loads $scan_enable_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $enable_buffer_master "scan_enable_${level}_$enable_buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_enable_${level}_${enable_buffers}_y"]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_root
    lappend next [list $x $y [$buffer findITerm A]]
    incr enable_buffers
  }
  set loads $next
}
puts "scan: [llength $old_buffers] placement buffers removed, scan_en tree of $enable_buffers buffers in $level levels below the port buffer, at most $scan_enable_fanout loads a net"
