# openroad -no_init -exit -db DATABASE.odb scripts/macro_gate_distance.tcl
# A reading, not a check: prints, for each SRAM macro, the clock gate that drives its clock pin,
# the gate's cell and the distance from the gate's GCLK pin to the macro's clk pin (centres of
# their shapes; straight line and Manhattan, in um), sorted by straight-line distance.
# Fails when no database is loaded, a macro has no clock gate on its clock pin or a pin has no shape.

source [file join [file dirname [info script]] .. flow macro_gates.tcl]

if {[ord::get_db_block] eq "NULL"} {
  error "macro gate distance: no database loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows {}
foreach pair [macro_gate_pairs] {
  lassign $pair gate macro
  lassign [[$gate findITerm GCLK] getAvgXY] gate_ok gx gy
  lassign [[$macro findITerm clk] getAvgXY] macro_ok mx my
  if {!$gate_ok || !$macro_ok} {
    error "macro gate distance: no pin shape for [$gate getName] or [$macro getName]"
  }
  set line [expr {hypot($gx - $mx, $gy - $my) / double($dbu)}]
  set manhattan [expr {(abs($gx - $mx) + abs($gy - $my)) / double($dbu)}]
  lappend rows [list [string map {\\ ""} [$macro getName]] [[$gate getMaster] getName] $line $manhattan]
}
if {[llength $rows] == 0} {
  error "macro gate distance: no SRAM macro in the database"
}
puts [format "%-36s %-22s %10s %10s" macro gate "line um" "manh. um"]
foreach row [lsort -real -index 2 $rows] {
  lassign $row macro cell line manhattan
  puts [format "%-36s %-22s %10.1f %10.1f" $macro $cell $line $manhattan]
}
