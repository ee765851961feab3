eco-4: the resizing ECO routes clean once nets cut on their own pin are routed again
====================================================================================

Run eco-4 (``flow/experiments/eco_resize.tcl`` on the route-2 database of commit 834ab0d, six
threads) repeated the resizing ECO of eco-2 and looked first for the cause of its DRT-1231 stops.

Neither legalization nor pin access was the cause. With unchanged cells locked around
``detailed_placement``, as eco-2 had them, no untouched cell moved, and the three registers on
which eco-2 stopped had no changed cell within 3 um in their own or the adjacent rows. Their
preferred access points were the same in the route-2 database and after a fresh ``pin_access``
(``D {M2 315 117}`` for ``ranking[272]_reg``); of 61,832 untouched instances, 7 had another one.

The cause is in the routed wires. The detailed router cuts a net's wire at the edges of its worker
boxes, which lie on the gcell grid, 570 database units apart. In route-2, ten standard-cell nets
and 43 nets on SRAM pins have such a cut on a pin shape of their own pin, with the pin's access
point across the edge. The D pin of ``u_split_rank.g_page[0].ranking[272]_reg`` spans x = 160718
to 160870, its only access point is at 160749, and its net's M2 wire is cut at 160740 = 282 x 570::

   NEW M2 ( 160569 143217 ) ( 160740 * 0 )
   NEW M2 ( 160740 143217 ) ( 160749 * 0 )

A worker that ends at that edge sees the wire end on the pin but no access point in its box, and
stops with DRT-1231. The three stops of eco-2 are among the ten cuts, and all ten lie on edges
that the router's second iteration uses as worker boundaries, which is where eco-2 stopped each
time.

Fix: before the incremental route, the ECO also takes the wires off every net with a wire end on
its own pin's shape at a gcell edge (53 nets here, found in 4 s), so that the router connects them
afresh. A cell that only swapped to its SLVT twin keeps its wires, so 643 nets were routed again
against eco-2's 945.

The route completed on its first attempt, with no DRT-1231::

   detailed route: 40.5 min, peak 26.9 GB; markers by iteration 2339, 518, 488, 24, 18, 18, 16, 16

================================== =========== ===========
Figure                             route-2     eco-4
================================== =========== ===========
setup WNS at SS (ps)               -297.0      -103.0
setup TNS at SS (ns)               -17.37      -7.82
hold at SS and FF                  met         met
router markers                     16          16
slew, capacitance, fanout misses   43          0
================================== =========== ===========

The repair added 251 cells, resized 299, cloned 18 and inserted 216 hold buffers. Its own estimate
before routing was -0.6 ps, so new wires cost about 100 ps on that floorplan. The first two
router iterations covered the whole design, so the incremental route costs about as much as a full
one. After the route, 45 nets still had such a cut, so every later ECO takes the same step. The
ECO stage (``flow/eco.tcl``) now swaps threshold voltages first and runs this resizing ECO only
when setup misses or slew and capacitance violations remain after the swaps.
