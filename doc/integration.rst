GPMR integration notes
======================

The decoder carries two ``gpmr`` blocks, one in each inter pipeline. Each is one flat, L-shaped block on ASAP7 at 1.1 GHz with 24 SRAM macros, hardened once and placed twice. The ports and link formats are in the interface description (GPMR interface), and the function and timing in the GPMR specification.

Figures below name the run they come from. Release 1.2 is commit 59ec828, built from a clean clone by run release-1.2, which gives SIGNOFF PASS with the project's own checks passing, the view check among them. Its clock tree and routing are release 1.1's (commit 2a8d6e0, runs cts-6 and route-4); its ECO chooses the port reference register on routed wires (runs/eco-10.rst), and its timing models agree with flat timing of the block (runs/views-1.rst). Release 1.0 (commit dace6af) had a clock tree 64 to 90 ps longer; its figures are in the run records cts-5 to signoff-5.

Views
-----

``make views`` builds every view under ``build/flow/views/`` from the final database. Each Liberty view and each SDC is written in a session of its own with one corner loaded.

====================== ====================== =========== ======= ==================================================
File                   View                   Corner      Mode    Notes
====================== ====================== =========== ======= ==================================================
``gpmr.gds``           layout                 .           .       as streamed by the flow, with fill
``gpmr.lef``           abstract               .           .       obstructions cut to the L, so the notch is free
``gpmr.v``             final netlist          .           .       scan stitched, with every clock-tree and repair cell
``gpmr.spef``          parasitics             kit's RC    .       extracted from the final database
``gpmr_SS.lib``        late timing model      SS          func    0.63 V, 100 C, ``read_liberty -max``
``gpmr_SS_early.lib``  early timing model     SS          func    ``read_liberty -min``
``gpmr_TT.lib``        late timing model      TT          func
``gpmr_TT_early.lib``  early timing model     TT          func
``gpmr_FF.lib``        late timing model      FF          func
``gpmr_FF_early.lib``  early timing model     FF          func
``gpmr_func.sdc``      constraints            .           func    the timer's own copy, as held on the final database
``gpmr_shift.sdc``     constraints            .           shift   the timer's own copy, as held on the final database
``gpmr_pins.csv``      pin table              .           .       every signal port's edge, layer and centre
====================== ====================== =========== ======= ==================================================

Each corner has a late and an early timing model, to be read together with ``read_liberty -max`` and ``read_liberty -min``. Both hold the same setup and hold checks at every input, and they differ in the clock-to-output arcs, which hold the latest arrival in the late model and the earliest in the early one. The checks carry the block's own on-chip variation (5% on cells and nets, 10% on the SRAMs), so the top level must not derate cell checks (``set_timing_derate -cell_check``) on the block. The clock-to-output arcs are nominal, and the top level's cell-delay derate applies to them as to its own cells. The checks are scalars, written at the largest transition that the views allow at a pin on late paths (data inputs 80, 60 and 50 ps, clock pins 40, 30 and 25 ps at SS, TT and FF) and at none on early paths, so they hold for any transition up to those figures. The clock-tree path arcs give the block's clock insertion. ``gpmr_<corner>_nominal.lib`` in the same folder is OpenSTA's own model, from which the two are written, and is not part of the hand-off.

Both SDC files stand alone. They source no file and read no variable, and a fresh OpenSTA session reads each without a message from the hand-off netlist and the kit's Liberty. The port delays in them are counted from the clock arrival at one register inside the block, the one nearest the mean arrival (``-reference_pin``), chosen on the final parasitics as in the block's sign-off, so they apply to the netlist view only. A top level that times the block by its Liberty views needs no port delays of the block, because the checks and arcs are referred to the block's clock pins.

Kit
---

The foundry's memory release withdrew the 256x64 single-port shape, fakeram_256x64. Every stage of the block's flow reads a run-time copy of the ASAP7 platform that leaves out every view of that shape and fails if any file of the copy still names it. ``make kit`` builds the copy under ``build/kit/asap7`` with ``flow/kit/restrict_kit.sh build/kit/asap7 L SL``, which reads the platform from ``$FLOW_HOME/platforms/asap7``.

The top level must build from such a copy as well, made by the same script with its own folder and threshold flavours, and point every stage's LEF, Liberty and GDS paths at it. ``scripts/check_withdrawn_macro.sh`` then fails on any netlist or DEF that names the shape, and is run on the top's netlists and DEF as on the block's.

Clocks
------

``clk`` runs at 1.1 GHz. ``ctl_clk`` is the clock generator's 2:1 division of the same source, and its rising edges must lie within 20 ps of every other rising edge of ``clk`` at the block's ports. The block's SDC adds those 20 ps to the uncertainty of every path between the two clocks (47 ps for setup and 28 ps for hold), and the sign-off configuration declares them related, so there is no synchronizer between them. In shift mode both clock ports carry the tester's 100 MHz clock.

Each clock has its own tree inside the block. The top level balances its registers at the block's boundary to the block's insertion delay, which the Liberty views give as the clock-tree path of each clock pin. OpenROAD's tree builder balances a macro to the latest of these figures.

======== ======= ============================ ============================ ======================== =============================
Clock    Corner  Mean at registers (cts-6)    Mean at registers (ECO of    Liberty views (release   Mean at sign-off (release-1.2)
                 estimated wires              release-1.2), extracted      1.2), clock-tree arcs
======== ======= ============================ ============================ ======================== =============================
clk      SS      284.0 ps, spread 39.1 ps     274.9 ps, spread 46.5 ps     196.7 to 275.4 ps        253.6 ps
clk      TT      not reported                 not reported                 154.5 to 214.8 ps        194.9 ps
clk      FF      152.3 ps, spread 28.0 ps     148.6 ps, spread 34.0 ps     127.5 to 181.3 ps        161.4 ps
ctl_clk  SS      284.4 ps, spread 15.8 ps     275.3 ps, spread 15.2 ps     240.1 to 261.9 ps        258.5 ps
ctl_clk  TT      not reported                 not reported                 182.2 to 197.9 ps        195.2 ps
ctl_clk  FF      151.9 ps, spread 6.8 ps      148.2 ps, spread 7.1 ps      148.7 to 161.3 ps        158.6 ps
======== ======= ============================ ============================ ======================== =============================

In release 1.0 the same figures were 385.2 ps at the tree stage, 345.9 ps on extracted wires and 321.3 ps at sign-off for ``clk`` at SS, with the ``ctl_clk`` tree 27.2 ps later at sign-off. Release 1.2 keeps release 1.1's trees, and in both the two trees end within 4.9 ps of each other at SS, 0.3 ps at TT and 2.8 ps at FF in sign-off (``ctl_clk`` later at SS and TT, earlier at FF), so the clock generator's 20 ps alignment at the ports holds inside the block within that amount. The control clock's path runs beside the core trunk through buffers of the same cells, so the two trees follow each other across corners, and the ECO stage trims the control line on extracted wires. The Liberty views' ranges are the clock-tree path arcs of the register clock pins and macro clock pins in each model, written in a session of its own for each corner; their latest figure lies within 22 ps of the sign-off mean at SS and 20 ps at FF.

The core tree (runs/cts-6.rst): a BUFx24 root buffer at the ``clk`` pin, a centre buffer, two four-way trunk levels on M6 and M7, 70 region drivers that drive the 1,100 clock gates, and 24 macro buffers on the trunk's last level; five buffers and a gate from the port to a register. The top level balances its registers at the block's boundary to these insertion delays.

The SRAM macros are clocked ahead of the registers on purpose, which gives the one-cycle window read its time (GPMR specification, Window read). The tree stage sizes each macro's clock buffer for a lead of 40 ps on the registers' mean at SS. In route-4 (extracted wires) the 24 macros' clock pins are 30.3 to 47.3 ps ahead of the registers' mean at SS (227.5 to 244.5 ps against 274.8 ps) and 5.0 to 22.5 ps ahead at FF; window banks 4 to 6 hold the smallest leads, since their buffers are already at the largest size. This offset is inside the block and is covered by its sign-off.

Resets
------

``rst_n`` must be the inter pipeline's core reset, which also resets the block's link partners:

=============================== =====================================
Link                            Partner
=============================== =====================================
candidate link                  merge-list builder
reference link                  motion-compensation cache
template link                   reconstruction
syntax link                     entropy decoder's syntax queue
blend link                      blender
=============================== =====================================

Every link then restarts at a unit boundary. ``ctl_rst_n`` must also reset the AXI4-Lite master, since a transaction in flight is abandoned by both sides. Each reset may be asserted at any time, and either may be asserted alone.

Every ready and valid output of the block falls as soon as its reset is asserted. After ``rst_n`` is released, the link readies rise on the fourth ``clk`` edge, two edges for the synchronizer and two for the delay flip-flops that drive the synchronous resets. The control domain likewise waits four ``ctl_clk`` edges after ``ctl_rst_n`` is released before it accepts an AXI4-Lite transaction. Both resets reach their synchronizers within one core period (909 ps) of the port, and they have no hold requirement.

A framing error on any link (GPMR specification, Errors) halts the block until the next core reset. Every ready output falls and stays low, and no new blend beat is started, while a beat already in the blend buffer is still offered. The ERROR register tells which link broke the framing. The decoder recovers by asserting ``rst_n``, which restarts the block and every link partner at a unit boundary.

Port budgets
------------

Each port delay is the time that the top level may use between the clock edge at the block's registers and the block's pin, on the path from its own register into an input, or from an output to its own register. The minimum delay of every port is 0 ps. The block's constraints also hold 27 ps of setup and 8 ps of hold uncertainty, 5% on-chip variation, a BUFx2 driver at every input and 10 fF on every output.

=============================== ======== ============ ====================================================
Interface                       Clock    Budget       Ports
=============================== ======== ============ ====================================================
reference stream                clk      360 ps       ``ref_*``, both directions
candidates                      clk      410 ps       ``cand_*``, both directions
current template                clk      455 ps       ``tmpl_*``, both directions
syntax                          clk      320 ps       ``syn_*``, both directions
blend                           clk      410 ps       ``blend_*``, both directions
AXI4-Lite                       ctl_clk  900 ps       ``csr_*``, both directions
scan, functional mode           clk      455 ps       ``scan_in``, ``scan_out``, unused in this mode
scan, shift mode                tester   2000 ps      ``scan_in``, ``scan_out`` and every functional port
resets                          .        909 ps max   ``rst_n``, ``ctl_rst_n`` to their synchronizers
=============================== ======== ============ ====================================================

Within these budgets the block's own sign-off leaves the following slack at its ports (release-1.2, from its timing report at each corner). Setup at SS and hold at FF are the binding corners. The thinnest is hold at FF on the ``ref`` inputs (10.8 ps) and the ``syn`` inputs (10.8 ps).

=============================== ============== ============== ============== ==============
Interface, direction            Setup, SS      Hold, SS       Setup, FF      Hold, FF
=============================== ============== ============== ============== ==============
``ref``, in                     87.5 ps        41.0 ps        291.6 ps       10.8 ps
``ref``, out                    120.3 ps       180.8 ps       297.0 ps       96.3 ps
``cand``, in                    168.4 ps       49.4 ps        308.2 ps       16.8 ps
``cand``, out                   104.5 ps       128.3 ps       262.7 ps       64.2 ps
``tmpl``, in                    54.1 ps        72.6 ps        213.4 ps       28.7 ps
``tmpl``, out                   115.6 ps       170.6 ps       249.2 ps       94.4 ps
``syn``, in                     268.2 ps       34.0 ps        339.2 ps       10.8 ps
``syn``, out                    185.1 ps       250.7 ps       358.2 ps       124.9 ps
``blend``, in                   86.0 ps        48.6 ps        269.2 ps       14.7 ps
``blend``, out                  157.5 ps       90.0 ps        312.1 ps       46.8 ps
``csr``, in                     412.5 ps       45.4 ps        634.5 ps       16.2 ps
``csr``, out                    615.8 ps       92.2 ps        739.4 ps       45.4 ps
=============================== ============== ============== ============== ==============

View check
----------

``scripts/view_check.py`` proves the Liberty views as a top level uses them. It builds a test top with ``scripts/view_top.py``: the block, a launch register on every input and a capture register on every output, clocked through a chain of ten buffers and a leaf buffer for each interface, so that the top's registers have a clock latency of their own. OpenSTA times the top with one SDC (``constraints/view_top.sdc``, the block's clocks, uncertainties and derates) twice at each corner, once with the block flat from its final netlist and SPEF and once with the late and early views in place of the netlist. ``read_spef -path`` would leave the wires of the block's input ports out, since their drivers are the top's registers, so the flat timing reads a SPEF of the whole top that ``view_top.py`` writes from the block's. For every interface, direction and check, the views may read at most 5 ps more slack than the flat timing and at most 30 ps less, and the check fails otherwise::

    python3 scripts/view_check.py --views build/flow/views --out build/view-check

``make signoff`` runs it on the views it writes, and ``make view-check`` runs it alone. In release-1.2 all 78 timed pairs lay within -20.2 and -1.2 ps of the flat timing: -20.2 to -3.0 ps at SS, -16.0 to -2.1 ps at TT and -12.5 to -1.2 ps at FF, so the views read less slack than the block has and never more. Each figure below is the views' slack at the test top, with the views' slack less the flat timing's in brackets, in ps. The slack belongs to the test top, whose registers are not balanced to the block's insertion, and only the difference is the views' error. The scan outputs are held low in functional mode and have no path.

=================== ================ ================ ================ ================ ================ ================
Interface           Setup, SS        Hold, SS         Setup, TT        Hold, TT         Setup, FF        Hold, FF
=================== ================ ================ ================ ================ ================ ================
``ref``, in         413.8 (-13.0)    52.4 (-12.9)     563.9 (-8.5)     24.8 (-8.1)      648.5 (-5.9)     8.1 (-5.6)
``ref``, out        409.9 (-8.4)     144.3 (-3.4)     539.9 (-5.3)     109.4 (-2.3)     607.5 (-3.8)     86.5 (-1.2)
``cand``, in        564.6 (-11.5)    46.3 (-12.6)     667.3 (-7.6)     22.1 (-8.2)      725.8 (-5.3)     4.6 (-5.6)
``cand``, out       432.0 (-8.4)     110.1 (-3.3)     548.9 (-5.5)     82.6 (-2.3)      612.9 (-3.8)     64.9 (-1.5)
``tmpl``, in        490.7 (-14.0)    72.8 (-12.5)     609.9 (-11.8)    38.2 (-8.3)      671.7 (-8.8)     19.0 (-5.5)
``tmpl``, out       494.3 (-8.6)     146.2 (-3.2)     593.3 (-5.7)     114.9 (-2.1)     647.2 (-4.0)     94.8 (-1.5)
``syn``, in         483.6 (-15.4)    27.6 (-16.3)     601.9 (-11.5)    11.2 (-8.3)      670.4 (-8.7)     -5.3 (-5.6)
``syn``, out        415.7 (-8.6)     239.9 (-3.2)     545.9 (-5.7)     172.9 (-2.1)     615.8 (-4.0)     134.2 (-1.5)
``blend``, in       469.3 (-4.8)     55.4 (-20.2)     602.5 (-4.4)     29.7 (-11.7)     678.5 (-3.3)     11.3 (-7.2)
``blend``, out      493.8 (-8.4)     56.9 (-3.3)      607.8 (-5.5)     46.8 (-2.1)      669.6 (-3.8)     41.7 (-1.5)
``csr``, in         1293.8 (-19.2)   28.0 (-14.3)     1448.5 (-16.0)   11.6 (-10.2)     1533.5 (-12.5)   0.1 (-7.1)
``csr``, out        1429.0 (-9.1)    85.4 (-3.0)      1528.4 (-5.9)    62.5 (-2.2)      1582.6 (-4.2)    49.8 (-1.7)
``scan``, in        480.6 (-15.6)    38.8 (-19.7)     608.5 (-13.5)    11.5 (-12.1)     683.3 (-11.1)    -5.8 (-8.1)
=================== ================ ================ ================ ================ ================ ================

The views are pessimistic by up to 20 ps on input checks, which are written at the largest transition that the views allow and which the test top's drivers do not reach, and by 1 to 9 ps on output arcs. OpenSTA's scalar checks do not follow the transition at a pin, so a top whose drivers give more than the transitions above must add margin of its own. At SS, each picosecond of data transition above 80 ps costs up to 0.33 ps of setup at an input, and each picosecond of clock transition above 40 ps costs about 0.24 ps of hold at an input and of setup at an output (run views-2, runs/views-1.rst). The resets are left out, because their constraint is a maximum delay that ignores clock latency, and their checks in the views are OpenSTA's, without derates. The check itself was seen to fail on two bad inputs in ``make check-bad-inputs``: OpenSTA's own model in place of the late and early views (up to 206.5 ps more hold slack than flat timing at the ``cand`` output), and the FF views given as SS. The path-by-path causes of release 1.1's differences are in runs/views-1.rst.

Pins
----

The pin table ``gpmr_pins.csv`` lists every signal port with its interface, direction, edge, layer and centre in um, in bus order. ``make views`` writes it, and it can be written alone from a final database with ``VIEW=pins openroad -no_init -no_splash -exit flow/views.tcl`` (with ``OUT``, ``KIT``, ``SDC`` and ``THREADS`` set as for the flow). Its edges are the sides of the die polygon, and the notch's own sides are named ``notch south`` and ``notch west``.

In release 1.2, as in release 1.1 and final-3, the 491 signal pins lie on four sides. Each group is spread evenly over its span, from the south end or the west end, in the order given.

=============== ============ ====== ===================== ======================================================================
Interface       Edge         Layer  Span (um)             Order
=============== ============ ====== ===================== ======================================================================
``ref``         west         M4     y 25.404 to 58.956    ``ref_tdata[0]`` to ``[127]``, ``ref_tlast``, ``ref_tready``, ``ref_tvalid``
``cand``        west         M4     y 3.276 to 24.060     ``cand_data[0]`` to ``[47]``, ``cand_ready``, ``cand_valid``
``tmpl``        north        M5     x 44.796 to 80.268    ``tmpl_data[0]`` to ``[63]``, ``tmpl_last``, ``tmpl_ready``, ``tmpl_valid``
``syn``         notch south  M5     x 180.780 to 234.684  ``syn_data[0]`` to ``[15]``, ``syn_ready``, ``syn_valid``
``csr``         south        M5     x 3.468 to 75.516     write address, write data, write response, read address, read data channels
``scan``        south        M5     x 79.260 to 123.516   ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
clocks, resets  south        M5     x 126.300 to 134.604  ``rst_n``, ``ctl_rst_n``, ``clk``, ``ctl_clk``
``blend``       south        M5     x 173.532 to 235.932  ``blend_data[0]`` to ``[103]``, ``blend_ready``, ``blend_valid``
=============== ============ ====== ===================== ======================================================================

Within each AXI4-Lite channel the ports follow in name order, each bus from bit 0.

Placement
---------

The die is the L polygon (0, 0), (272.592, 0), (272.592, 102.330), (177.174, 102.330), (177.174, 170.370), (0, 170.370) in um. The notch at the northeast, 95.418 by 68.040 um, belongs to the entropy decoder. The block has no rows, wires or grid there, and the abstract's obstructions cover only the L, so the top level may place and route in it.

Both instances are placed in R0, the orientation of the block's sign-off runs and of the pin table. Each stands with its west edge towards its own pipeline's motion-compensation cache and merge-list builder, its north edge towards reconstruction and its south edge towards the blender and the AXI4-Lite interconnect. The entropy decoder's syntax output for each instance should sit in or beside that instance's notch, next to the syntax pins on the notch's south edge, because 320 ps is the tightest input budget.

Power
-----

The supply pins are the block's M9 straps, 25 for VDD and 25 for VSS, each 1.6 um wide and upright, on a 10.8 um pitch for each rail across the whole L. The decoder's grid lands on them. Signals route on M2 to M7, and M8 and M9 carry the block's mesh.

The specification allots 2.5% of static IR drop to each rail of the block, measured from its M9 supply pins with 1.5 mW for each 128x64 macro, 2.5 mW for each 64x256 macro and 0.4 mW for the 32x46 macro. The drop of the decoder's own grid down to those pins adds to it, so the decoder's budget must keep that share for the block. The block takes 1.27% (8.9 mV) on VDD and 1.19% (8.3 mV) on VSS, worst at the candidate store (signoff-5, an estimate).

On the testbench's sustained workload the block draws 127.1 mW at TT, of which 113.4 mW is in the SRAMs and 4.7 mW in the clock tree (release-1.2, as in release 1.1; release 1.0: 129.3 mW with 6.8 mW in the clock tree). This is an estimate, because the SRAMs have typical-only models.

Samples
-------

The block serves 8-bit video. Its candidate orders follow the costs at 8 bits, so a 10-bit stream must not be reordered by it. Rounding the samples can make two candidates' costs equal and change the order that the signaled indices refer to.

Known weaknesses and open items
-------------------------------

No sign-off item is open on release 1.2's routed database, and the block's list of pending sign-off items is empty. Release 1.2 holds at least +10.8 ps of hold at every corner in both modes, above the +5 ps that the block keeps for flat timing at the top, where release 1.1's own build left +3.4 ps on the syntax inputs at FF. The items that were open on final-1 closed in release 1.0 as follows:

============================================== =============================== ===============================
Item                                           signoff-2 (final-1)             signoff-5 (final-3)
============================================== =============================== ===============================
setup at SS                                    -248.4 ps on 104 endpoints      +18.6 ps
slew at SS over 320 ps                         43 pins, up to 348.5 ps         none, worst 287.8 ps
``scan_out`` port buffers                      8 missing                       all present
M4 spacing markers at abutted macros           16                              none, macros one M4 pitch apart
static IR drop, VDD and VSS                    2.83% and 3.24%                 1.27% and 1.19%
strip between edge-cost column and notch       6.55 um, needs a hard blockage  none
============================================== =============================== ===============================

Weaknesses not yet settled: the ``scan_en`` tree is a balanced tree built at placement, 9 buffers deep after the later repairs (eco-7), and is timed in shift mode only, at 10 ns. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows a draw; five draws on release 1.1 found no marker outside the stock rules (runs/drc-seeds.rst). The views' checks are scalars, written at the transitions given under Views, and the resets' checks in the views carry no derate (see View check).
