signoff-1: first whole sign-off run on the routed block
=======================================================

Run signoff-1 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on commit 404db8b, on the database of
route-2 and eco-3 after fill and GDS (run final-1) and the hand-off views. It took 22 minutes:
half a minute for fill and GDS, three minutes for the views and 15 minutes for
``signoff run signoff/gpmr.toml`` in both modes at SS, TT and FF, most of it in DRC::

   SIGNOFF FAIL gpmr (not signed off): 14 passed; failed: grid, antenna, power, drc, lvs, corners,
   parasitics, clocks, sdc, constrained, exceptions; open: routing, ir, slack, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

Every check that failed did so only because ``signoff/pending`` still held the rows of the
placed design (nothing failed under them). Grid, antenna, power, DRC, LVS, corners, parasitics,
clocks, SDC, constraints and exceptions passed on the routed block. The misses are these:

===============================  ===================================================================
Item                             Figure
===============================  ===================================================================
slack setup/func/SS              -248.4 ps, 104 of 20,624 endpoints, TNS -8.86 ns (TT +30.2 ps)
electrical slew, every corner    43 pins at SS, 16 at TT, 29 at FF over 320 ps, worst 348.5 ps
electrical port_buffers          scan_out[0] to scan_out[7] driven by the chains' AND gates
routing rules/Metal_Spacing/M4   16 markers where abutted macros meet a pin (see route-2)
ir drop/VDD, drop/VSS            2.83% and 3.24% at the candidate store, an estimate
record                           no runs/signoff.csv yet
===============================  ===================================================================

The clock checks pass with room: clock-pin slew at TT is 46.2 ps against 60, and the port
registers lie within 32.8 ps of the mean at SS against 45.5. Hold is met in every mode and corner
(worst +1.8 ps). Power on the workload is 129.8 mW at TT, of which 113.4 mW is the SRAMs' internal
power from their typical-only views, so power and IR drop are estimates.

The notes of the run name what it left out: the kit has no antenna rules, and no LVS deck, so
LVS traced the GDS's metal and vias to the cells' pins and extracted no device; the SRAMs are black
boxes with their LEF pins in DRC and LVS; the DRC deck ran on 101 of 504 windows, and 59,618
markers in 16 rules that stock blocks break too were not judged; equivalence and the RTL
comparison held ``scan_en`` at 0 and left ``scan_out`` out.

The project's own checks in the same ``make signoff``::

   FAIL floorplan: scan/chains: {chain 6 from scan_in[6] ends at no port after 1085 flops}
   PASS slvt       slvt share: PASS, 10.7% SLVT of 62107 cells in the database
   PASS withdrawn
   PASS xcheck
   PASS scan       9 passed, 0 failed (shift simulation of the final netlist, all eight chains)

The floorplan check followed ``scan_en`` back from each chain's output gate through at most 16
buffers. After routing repair, the path from the ``scan_en`` port to ``scan_out_gate_6`` runs
through 18 buffers, so the check lost the chain although the shift simulation of the same
netlist passed. The limit is now 64, as for the clock path, and the check passes on the final
database (24 passed, 0 failed, 1 open). The deep ``scan_en`` tree is listed as a weakness: it is
timed in shift mode only, at 10 ns.

The stale pending rows were replaced by one row for each miss, and the recorded run that
follows is signoff-2.
