# VIEWS=FOLDER CORNER=SS openroad -no_init -exit scripts/integration_check.tcl, from the repository root
# BLOCK_TIMING=sta.tsv of the block's own sign-off at that corner adds its figures for comparison.

set views $::env(VIEWS)
set corner $::env(CORNER)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit/asap7"}]

# physical views
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/gpmr.lef

# timing views of one corner
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $kit/lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $kit/lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
set model $views/gpmr_$corner.lib
read_liberty $model

# top with the block's ports as its own
set widths {}
set directions {}
foreach mterm [[[ord::get_db] findMaster gpmr] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  dict set widths $name [expr {max($index, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
}
set declarations {}
set connections {}
dict for {name high} $widths {
  set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set channel [file tempfile top_verilog .v]
puts $channel "module gpmr_top ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  gpmr u_gpmr ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_verilog
link_design gpmr_top
file delete $top_verilog

# clock insertion delay of the model
set channel [open $model]
set text [read $channel]
close $channel
foreach clock {clk ctl_clk} {
  set pin [string range $text [string first "pin(\"$clock\")" $text] end]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $pin -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $pin -> late
  dict set insertion $clock $late
  puts [format "integration: %s insertion in the model at %s: %.1f ps earliest, %.1f ps latest" $clock $corner $early $late]
}

# The block's port delays count from the mean clock arrival at its registers, named as a reference
# pin inside the block, which the model does not have. Each delay is moved instead by the model's
# latest insertion, which is what the tree builder balances a macro to: later at inputs, earlier
# at outputs. The derates are left out, since the model carries them, and so is the driving cell
# on the clock ports, which the top's own tree replaces.
set channel [open $views/gpmr_func.sdc]
set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
set clock_ports {}
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
         $line -> command kind delay clock middle rest]} {
    set shift [expr {($kind eq "input" ? 1 : -1) * [dict get $insertion $clock]}]
    set line "$command [expr {$delay + $shift}] -clock \[get_clocks {$clock}\]$middle$rest"
  }
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    continue
  }
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_(input|output)_delay|set_load|set_driving_cell|set_max_delay|set_false_path)\M} $line]} {
    eval $line
  }
}
set_propagated_clock [all_clocks]

proc interface {port} {
  if {[regexp {^(ref|cand|tmpl|syn|blend|csr|scan)_} $port -> prefix]} {
    return $prefix
  }
  return clock_reset
}

# block's own boundary figures
set block {}
if {[info exists ::env(BLOCK_TIMING)]} {
  set channel [open $::env(BLOCK_TIMING)]
  foreach line [split [read $channel] "\n"] {
    lassign [split $line "\t"] kind side type arrival slack endpoint startpoint
    if {$kind eq "reference"} {
      puts [format "integration: %s mean arrival in the block's own sign-off: %.1f ps" $side [expr {$arrival * 1000.0}]]
    }
    foreach {port direction} [list $startpoint input $endpoint output] {
      set key "[interface $port] $direction $side"
      if {$kind eq "slack" && [dict exists $directions [regsub {\[\d+\]$} $port ""]] &&
          (![dict exists $block $key] || $slack * 1000.0 < [dict get $block $key])} {
        dict set block $key [expr {$slack * 1000.0}]
      }
    }
  }
  close $channel
}

# worst slack per interface
set worst {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set endpoint [expr {$direction eq "input" ? [get_pins u_gpmr/$name] : $port}]
  foreach side {max min} {
    set key "[interface $name] $direction $side"
    set slack [get_property $endpoint slack_$side]
    if {$slack ne "INF" && (![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $slack $name]
    }
  }
}
puts [format "%-12s %-7s %-6s %9s %-16s %9s %7s" interface port check slack_ps worst_port block_ps diff_ps]
foreach key [lsort [dict keys $worst]] {
  lassign $key interface direction side
  lassign [dict get $worst $key] slack name
  set figure [expr {[dict exists $block $key] ? [format %.1f [dict get $block $key]] : ""}]
  set difference [expr {$figure eq "" ? "" : [format %.1f [expr {$slack - $figure}]]}]
  puts [format "%-12s %-7s %-6s %9.1f %-16s %9s %7s" $interface $direction [expr {$side eq "max" ? "setup" : "hold"}] \
    $slack $name $figure $difference]
}
