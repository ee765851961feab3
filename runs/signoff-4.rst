signoff-4: the new floorplan meets timing, slew and IR drop; DRC fails on patches lost in the ECO
=================================================================================================

Run signoff-4 is ``make signoff THREADS=8`` on commit 5b6306a: the final stage, the hand-off views
and ``signoff run signoff/gpmr.toml`` on the eco-5 database, then the project's own checks. The
verdict::

   SIGNOFF FAIL gpmr (not signed off): 22 passed; failed: ir, drc, lvs, slack, electrical, record; open: routing

Slack, electrical and IR drop failed only on their pending rows, which no longer had anything to
hold open::

   fail pending/setup/func/SS: nothing fails under the pending row gpmr:slack:setup/func/SS: remove the row
   fail pending/slew/*: nothing fails under the pending row gpmr:electrical:slew/*: remove the row
   fail pending/port_buffers: nothing fails under the pending row gpmr:electrical:port_buffers: remove the row
   fail pending/drop/*: nothing fails under the pending row gpmr:ir:drop/*: remove the row

=============================================== ================ ================
Figure                                          signoff-2        signoff-4
=============================================== ================ ================
setup slack, func, SS (ps)                      -248.4           +18.6
setup slack, func, TT / FF (ps)                 +30.2 / met      +158.0 / +208.0
hold slack, worst of both modes (ps)            +1.8             +1.5 (shift, FF)
slew misses at SS, TT, FF                       43, 16, 29       0
port buffers                                    8 missing        all present
static IR drop (estimate)                       3.24%            1.27% (8.9 mV)
clock-pin slew at TT (ps)                       46.2             39.4
port-register skew (ps)                         32.8             29.5
power at TT on the workload (estimate, mW)      129.8            129.3
placed cells                                    62,107           58,873
signal wire (um)                                524,798          498,874
=============================================== ================ ================

DRC, LVS and the routing rules failed on shapes that the router adds as patches::

   fail rules/Min_Area/M2: 23056 in /var/cache/gpmr-build/signoff/gpmr/routing/violations.txt
   fail rule/V1.M2.EN.2: 24646 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS

The route stage's own router found no marker (route-3) and neither did the ECO's (eco-5). The ECO
stage's resizing step extracted parasitics after its detailed route and before it wrote the
database, and extraction drops the router's patches. The stage now writes the database straight
after the route (commit 199bde4). The record check failed because the figures moved beyond 2% of
``runs/signoff.csv`` (setup slack, cell area, wire length), which the next run records again.

The project's own checks all passed: floorplan, SLVT share, withdrawn macro, four-state check and
the scan shift simulation of the final netlist with the chains of the tree stage.
