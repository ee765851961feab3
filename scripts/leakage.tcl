# Leakage of a database at one corner, from the kit's Liberty: OpenSTA's report_power with its
# default activity, whose leakage column does not depend on the activity (the SRAMs' typical-only
# views give them none of their own).
# usage: CORNER=TT ODB=build/flow/final/gpmr.odb openroad -no_init -exit scripts/leakage.tcl
set kit build/kit/asap7
set corner $::env(CORNER)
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
create_clock -name clk -period 833 [get_ports clk]
report_power -digits 4
