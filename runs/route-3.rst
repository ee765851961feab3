route-3: the new floorplan routes clean and meets setup and hold after extraction
=================================================================================

Run route-3 (commit 89a82a7 and the ECO-stage commit 5b6306a, ``make route THREADS=8``; the
detailed route was held for eight minutes while another router ran) routed the cts-5 database of
the floorplan of runs fp-south and cts-5. The route stage now repairs slew and capacitance with a
10% margin and setup on global-route parasitics without buffer removal, before hold.

Global route left no overflow, with 3% less usage than route-2::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647634        211767           32.70%             0 /  0 /  0
   M3              924544        260948           28.22%             0 /  0 /  0
   M4              711609        166867           23.45%             0 /  0 /  0
   M5              803351         76677            9.54%             0 /  0 /  0
   M6              737437        136565           18.52%             0 /  0 /  0
   M7              745956         12563            1.68%             0 /  0 /  0
   Total          4570531        865387           18.93%             0 /  0 /  0

Setup at SS read -84.9 ps on the global routes, 0.0 after the repair (52 buffers, 63 cells resized,
50 of them to SLVT), and -1.4 ps after the 173 hold buffers. The detailed route ended with no
marker: the one M4 pitch between the macros of a column removed the 16 spacing markers of
route-2. After extraction::

   route: 0 DRC violations, 498681 um of signal wire
   routed, extracted, ss: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 ps
   routed, extracted, ff: setup WNS 0.0 TNS 0.0, hold WNS -0.3 TNS -0.3 ps

======================================= =========== ===========
Figure                                  route-2     route-3
======================================= =========== ===========
setup WNS at SS, extracted (ps)         -297.0      0.0
setup TNS at SS (ns)                    -17.4       0.0
hold WNS at FF (ps)                     met         -0.3
router markers                          16          0
signal wire (um)                        524,655     498,681
hold buffers of the route stage         228         173
slew misses at SS (flow's extraction)   43          29
======================================= =========== ===========

The 29 slew misses at SS, up to 332.3 ps against 320, are all loads of one net: ``net5479``, a
placement repair buffer (BUFx5) with 74 loads, whose global-route estimate lay within the margin.
They and the 0.3 ps of hold at FF go to the ECO stage, which repairs them on extracted parasitics
and routes the changed nets again.
