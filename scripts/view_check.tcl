# VIEWS=FOLDER CORNER=SS TIMING=flat|view TOP=top.v [SPEF=flat.spef] RESULT=file.tsv sta -no_init -exit scripts/view_check.tcl
# Times the test top of scripts/view_top.py with the block flat (its netlist, and its SPEF joined to the
# top's nets by view_top.py) or by its Liberty views.

set views $::env(VIEWS)
set corner $::env(CORNER)
set timing $::env(TIMING)
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit/asap7"}]

# kit's cells and macros
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $kit/lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $kit/lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_32x46} {
  read_liberty $kit/lib/$macro.lib
}

# the block, flat or by its views
if {$timing eq "flat"} {
  read_verilog $views/gpmr.v
} elseif {$timing eq "view"} {
  set early $views/gpmr_${corner}_early.lib
  if {[file exists $early]} {
    read_liberty -max $views/gpmr_$corner.lib
    read_liberty -min $early
  } else {
    read_liberty $views/gpmr_$corner.lib
  }
} else {
  error "view_check: TIMING is flat or view, not $timing"
}
read_verilog $::env(TOP)
link_design gpmr_view_top
if {$timing eq "flat"} {
  read_spef $::env(SPEF)
}
read_sdc constraints/view_top.sdc

# worst setup and hold of each interface and direction, from the top's own registers
set interfaces {ref cand tmpl syn blend csr scan}
set result [open $::env(RESULT) w]
foreach interface $interfaces {
  foreach {direction role} {input launch output capture} {
    set registers [get_cells -quiet ${role}_${interface}_*]
    if {![llength $registers]} {
      continue
    }
    set pins [get_pins -of_objects $registers -filter [expr {$role eq "launch" ? "direction == output" : "direction == input"}]]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] */CLK]
    foreach {check delay} {setup max hold min} {
      if {$role eq "launch"} {
        set ends [find_timing_paths -from [get_cells $registers] -path_delay $delay -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to [get_pins $pins] -path_delay $delay -group_path_count 1 -sort_by_slack]
      }
      if {![llength $ends]} {
        puts $result [join [list $interface $direction $check none] "\t"]
        continue
      }
      set end [lindex $ends 0]
      set startpoint [get_full_name [[[$end path] start_path] pin]]
      set endpoint [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e12}]
      puts $result [join [list $interface $direction $check [format %.2f $slack] $startpoint $endpoint] "\t"]
    }
  }
}
close $result
puts "view_check: $timing timing at $corner written to $::env(RESULT)"
