eco-5: slew and hold repaired on route-3, with the detailed route of the changed nets
=====================================================================================

Run eco-5 (commit 5b6306a, ``make eco THREADS=8``, 27.6 minutes) read the route-3 database and its
extracted parasitics at SS and FF. No path lay within the 5 ps swap margin, so no cell was swapped
to SLVT. The 29 slew misses and the 0.3 ps of hold at FF sent the stage to its resizing step::

   eco: after the swaps, 0 setup endpoints below zero at SS, 29 slew or capacitance violations
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   eco: 64 cells added, resized or moved, 126 nets changed, 803 nets cut on a pin: ...
   eco: 865 nets lose their wires

The incremental detailed route ended with no marker and no DRT-1231 (violations by iteration 1223,
402, 400, 0). The 57 hold buffers come from the 10 ps hold margin on 65 endpoints that the
0.3 ps miss and the margin touched. After extraction::

   after the ECO, ss: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 ps
   after the ECO, ff: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 ps
   eco: scan_en reaches the scan flops through at most 8 buffers

============================================ =========== ===========
Figure                                       route-3     eco-5
============================================ =========== ===========
setup WNS at SS (ps)                         0.0         0.0
hold WNS at FF (ps)                          -0.3        0.0
slew, capacitance, fanout misses (SS, FF)    29          0
router markers                               0           0
============================================ =========== ===========

Of the 803 nets with a wire end on their own pin at a gcell edge, 794 still have one after the
route. The count is far above route-2's 53 because it includes every SRAM pin net cut at a macro
edge. The step is kept, since it costs only the router's time on those nets.

The scan_en tree, built with two levels below its port buffer at placement, is eight buffers deep
after the electrical and hold repairs of the later stages.

The sign-off run on this database (signoff-4, ``make signoff``) met setup, hold, slew, port buffers
and IR drop, but failed DRC and the routing rules on thousands of shapes that the router draws as
patches, with the same count on no stock block::

   fail rules/Min_Area/M2: 23056 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 24646 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS

The resizing step extracted parasitics after its detailed route and before the database was
written, to swap threshold voltages for what the new wires cost, and extraction drops the router's
patches. The route stage writes its database before extraction for that reason. Fix: the ECO
stage writes its database straight after the detailed route and extracts afterwards, so the swaps
after the route are left out (none were needed here).
