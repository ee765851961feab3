# fill: plain fillers of each threshold flavour, since decap cells placed after routing can break
# spacing to the wires
set fill_cells {}
foreach vt [concat $vt_first $vt_other] {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
