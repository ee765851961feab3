set db [ord::get_db]
set block [ord::get_db_block]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

# The scan input reaches its chain through a buffer beside its pin, as buffer_ports gives every
# other input: the scan inputs have no load until this stitch, so buffer_ports passed them over,
# and in run grade-2 one chain's first flop sat on its port's net unbuffered. Returns the net
# that the chain starts from.
proc scan_in_buffer {bterm chain} {
  global db block scan_in_buffer_cell
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    error "scan: [$bterm getName] already has [llength $loads] loads"
  }
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_in_buffer_cell] "scan_in_buffer_$chain"]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $output
  return $output
}

# flops in the order of a serpentine over horizontal bands, the control clock's flops first,
# so that only one chain passes between the two clock trees
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_flop_map]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band * [$block getDbUnitsPerMicron]))}]
  set along [expr {$band % 2 ? -$x : $x}]
  set root [clock_root [$inst findITerm CLK]]
  lappend flops [list [expr {$root eq "clk"}] $band $along $inst $root]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set count [llength $flops]
set lockup_master [$db findMaster $lockup_latch]
set scan_out_gate_master [$db findMaster $scan_out_gate]
set chain_file [open $out/place/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set source_net [scan_in_buffer $scan_in $chain]
  set source_root ""
  set source_clock NULL
  set names {}
  foreach entry [lrange $flops $first $last] {
    lassign $entry core band along inst root
    # a lockup latch, open while the launching clock is low, holds the bit for half a cycle
    if {$source_root ne "" && $root ne $source_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $source_clock
      [$latch findITerm D] connect $source_net
      set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source_net
      lappend names [$latch getName]
      incr lockups
    }
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    set source_root $root
    set source_clock [[$inst findITerm CLK] getNet]
    lappend names [$inst getName]
  }

  # The chain's last flop reaches the scan output through an AND with the scan enable, so that
  # the output is a known 0 in functional mode, where the last flop may hold unreset data.
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect [[$inst findITerm SE] getNet]
  set source_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $source_net

  # the gate drives the port's buffer, which buffer_ports put beside the pin
  set port_net [$scan_out getNet]
  set port_buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $source_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {$last - $first + 1}] flops: [join $names { }]"
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}
close $chain_file
global_connect
puts "scan: $count flops in $scan_chains chains, $lockups lockup latches"

# each chain traced back from its scan input: one scan pin a flop, ending on its scan output
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[string match scan_in_buffer_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        set next $inst
      }
    }
    if {$next eq "" || $length > $count} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [[$iterm getInst] getName] eq "scan_out_gate_$chain"} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      break
    }
    if {[[$next getMaster] getName] ne $lockup_latch} {
      incr length
    }
    set output [expr {[[$next getMaster] getName] eq $lockup_latch ? "Q" : "QN"}]
    set net [[$next findITerm $output] getNet]
  }
  set end [lmap bterm [$net getBTerms] {$bterm getName}]
  if {"scan_out\[$chain\]" ni $end} {
    error "scan: chain $chain ends on [$net getName] after $length flops, not on scan_out\[$chain\]"
  }
  incr traced $length
}
if {$traced != $count} {
  error "scan: $traced flops traced in the chains, $count expected"
}
