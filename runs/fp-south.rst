fp-south and fp-north: the rank pipeline in one channel between the edge-cost columns
=====================================================================================

Both runs took the frozen netlist through the new floorplan, power grid, scan, placement and the
clock tree (``make cts THREADS=7``), then the global route with setup repair of
``flow/experiments/gr_setup_repair.tcl`` and ``-skip_buffer_removal``, as run exp-gr-b did on the
old floorplan. The floorplan is the one of ``flow/floorplan.tcl`` as committed: the west edge-cost
column 14 um east of the window cluster, the east column against the core's east edge, each
filling the 100 um below the notch, and the 67 um channel between them for ``split_eval``,
``sort_net`` and ``split_rank``. The two runs differ only in the end of the channel that holds the
result and candidate stores: the south edge beside the blender pins (fp-south) or the notch's lower
edge (fp-north, the store column placed down from y = 101.25 um).

Global route, before and after the setup repair at SS, with the old floorplan for comparison::

   exp-gr-b  exp: global route, ss: setup WNS -279.0 TNS -24466.9, hold WNS 0.0 TNS 0.0 ps
   exp-gr-b  exp: global route, setup repaired, ss: setup WNS -131.3 TNS -2365.3, hold WNS 0.0 TNS 0.0 ps
   fp-south  exp: global route, ss: setup WNS -41.2 TNS -3279.1, hold WNS 0.0 TNS 0.0 ps
   fp-south  exp: global route, setup repaired, ss: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0 ps
   fp-north  exp: global route, ss: setup WNS -81.0 TNS -7771.0, hold WNS -2.2 TNS -2.2 ps
   fp-north  exp: global route, setup repaired, ss: setup WNS 0.0 TNS 0.0, hold WNS -2.2 TNS -2.2 ps

=========================== =========== =========== ===========
Figure                      old plan    fp-south    fp-north
=========================== =========== =========== ===========
setup WNS at GR, SS (ps)    -279.0      -41.2       -81.0
setup TNS at GR, SS (ns)    -24.5       -3.3        -7.8
after repair, WNS (ps)      -131.3      0.0         0.0
global-route overflow       0           0           0
global-route wire (um)      636,149     595,321     613,631
hold buffers at the tree    3,431       2,962       3,430
clk insertion at SS (ps)    391         377         398
=========================== =========== =========== ===========

The repair of fp-south resized 91 cells, added 35 buffers and cloned one gate. The south end is
taken: it misses by half as much before repair, needs 18% fewer hold buffers at the tree and 3%
less wire. With the sort network beside its source, the setup miss of route-2 is gone at global
route, so the placement region tried in exp-region is no longer needed.

Not checked here: detailed routing, extraction and the sign-off of this floorplan, which the next
full run gives.
