# The chains were stitched at placement along bands, before the gates were cloned and the core tree
# cut into regions, so three in ten shift hops ran between regions, whose clock paths part near the
# root. Each such hop carried the derates of two branches and took a hold buffer (2,550 of the
# 3,431 hold buffers of run cts-4). Each chain keeps its flops and its lockup latch, and is stitched
# again region by region and gate by gate, in the order in which it first met them.
set region_of [dict create]
set index 0
foreach region $regions {
  foreach sink [lindex $region 1] {
    dict set region_of [[$sink getInst] getName] $index
  }
  incr index
}

proc clock_leaf {flop} {
  global region_of
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        return [list [expr {[dict exists $region_of $gate] ? [dict get $region_of $gate] : -1}] [$net getName]]
      }
    }
  }
  set name [$flop getName]
  return [list [expr {[dict exists $region_of $name] ? [dict get $region_of $name] : -1}] [$net getName]]
}

# a segment's flops grouped by region, then by gate, keeping their order within each group
proc leaf_order {segment} {
  set first_region [dict create]
  set first_leaf [dict create]
  set keyed {}
  set position 0
  foreach flop $segment {
    lassign [clock_leaf $flop] region leaf
    if {![dict exists $first_region $region]} {
      dict set first_region $region $position
    }
    if {![dict exists $first_leaf $leaf]} {
      dict set first_leaf $leaf $position
    }
    lappend keyed [list [dict get $first_region $region] [dict get $first_leaf $leaf] $position $flop]
    incr position
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

set old_file [open $out/place/scan_chains.txt]
set new_file [open $out/cts/scan_chains.txt w]
set hops_before 0
set hops_after 0
set loose_nets {}
foreach line [split [read $old_file] "\n"] {
  if {![regexp {^chain (\d+) (\S+) (\S+) (\d+) flops: (.*)$} $line -> chain port_in port_out count names]} {
    continue
  }
  set elements [lmap name [split [string trim $names] " "] {$block findInst $name}]
  if {"NULL" in $elements} {
    error "cts: chain $chain names an instance that is not in the database"
  }

  # segments between lockup latches keep their places
  set order {}
  set segment {}
  foreach element $elements {
    if {[[$element getMaster] getName] eq $lockup_latch} {
      lappend order {*}[leaf_order $segment] $element
      set segment {}
    } else {
      lappend segment $element
    }
  }
  lappend order {*}[leaf_order $segment]

  foreach {list counter} [list $elements hops_before $order hops_after] {
    set previous ""
    foreach element $list {
      set leaf [lindex [clock_leaf $element] 0]
      if {$previous ne "" && $leaf != $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # shift path again: scan input, flops and latch in the new order, output gate
  set source [[[lindex $elements 0] findITerm SI] getNet]
  foreach element $order {
    if {[[$element getMaster] getName] eq $lockup_latch} {
      set input [$element findITerm D]
      set output [$element findITerm Q]
    } else {
      set input [$element findITerm SI]
      set output [$element findITerm QN]
    }
    if {[$input getNet] ne $source} {
      lappend loose_nets [$input getNet]
      $input disconnect
      $input connect $source
    }
    set source [$output getNet]
  }
  set gate [[$block findInst scan_out_gate_$chain] findITerm A]
  if {[$gate getNet] ne $source} {
    lappend loose_nets [$gate getNet]
    $gate disconnect
    $gate connect $source
  }
  puts $new_file "chain $chain $port_in $port_out $count flops: [join [lmap element $order {$element getName}] { }]"
}
close $old_file
close $new_file

# repair buffers left with no load on the old shift path
set removed 0
while {[llength $loose_nets]} {
  set net [lindex $loose_nets 0]
  set loose_nets [lrange $loose_nets 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend loose_nets [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "cts: scan chains stitched again by clock leaf, $hops_before hops between regions before and $hops_after after, $removed buffers removed"
