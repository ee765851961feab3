GPMR integration notes
======================

The decoder carries two ``gpmr`` blocks, one in each inter pipeline. Each is one flat, L-shaped block on ASAP7 at 1.1 GHz with 24 SRAM macros, hardened once and placed twice. The ports and link formats are in the interface description (GPMR interface), and the function and timing in the GPMR specification.

The block is not signed off. Figures below name the run they come from. Runs route-2, eco-3 and final-1 are the routed database of the first full pass, and signoff-2 is the sign-off run on it. A new floorplan is being routed, and its figures will replace these.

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
``gpmr_SS.lib``        timing model           SS          func    0.63 V, 100 C
``gpmr_TT.lib``        timing model           TT          func
``gpmr_FF.lib``        timing model           FF          func
``gpmr_func.sdc``      constraints            .           func    the timer's own copy, as held on the final database
``gpmr_shift.sdc``     constraints            .           shift   the timer's own copy, as held on the final database
``gpmr_pins.csv``      pin table              .           .       every signal port's edge, layer and centre
====================== ====================== =========== ======= ==================================================

The timing models are written from the functional constraints without the driving cell, because the model would otherwise count it into every arc from an input. The clocks are propagated and have no source latency, so each model carries the block's clock insertion in its clock-tree path arcs.

Both SDC files stand alone. They source no file and read no variable, and a fresh OpenSTA session reads each without a message from the hand-off netlist and the kit's Liberty. The port delays in them are counted from the clock arrival at one register inside the block, the one nearest the mean arrival (``-reference_pin``), so they apply to the netlist view only. A top level that times the block by its Liberty view drops the reference pin and moves each delay by the block's insertion, as the integration check below does.

Kit
---

The foundry's memory release withdrew the 256x64 single-port shape, fakeram_256x64. Every stage of the block's flow reads a run-time copy of the ASAP7 platform that leaves out every view of that shape and fails if any file of the copy still names it. ``make kit`` builds the copy under ``build/kit/asap7`` with ``flow/kit/restrict_kit.sh build/kit/asap7 L SL``, which reads the platform from ``$FLOW_HOME/platforms/asap7``.

The top level must build from such a copy as well, made by the same script with its own folder and threshold flavours, and point every stage's LEF, Liberty and GDS paths at it. ``scripts/check_withdrawn_macro.sh`` then fails on any netlist or DEF that names the shape, and is run on the top's netlists and DEF as on the block's.

Clocks
------

``clk`` runs at 1.1 GHz. ``ctl_clk`` is the clock generator's 2:1 division of the same source, and its rising edges must lie within 20 ps of every other rising edge of ``clk`` at the block's ports. The block's SDC adds those 20 ps to the uncertainty of every path between the two clocks (47 ps for setup and 28 ps for hold), and the sign-off configuration declares them related, so there is no synchronizer between them. In shift mode both clock ports carry the tester's 100 MHz clock.

Each clock has its own tree inside the block. The top level balances its registers at the block's boundary to the block's insertion delay, which the Liberty views give as the clock-tree path of each clock pin. OpenROAD's tree builder balances a macro to the latest of these figures.

======== ======= ============================ ========================== ================================
Clock    Corner  Mean at registers (route-2)  Liberty view (final-1)     Mean at sign-off (signoff-2)
======== ======= ============================ ========================== ================================
clk      SS      361.0 ps, spread 63.6 ps     230.2 to 324.0 ps          327.4 ps
clk      TT      not reported                 180.0 to 257.6 ps          247.2 ps
clk      FF      190.2 ps, spread 36.9 ps     151.7 to 219.9 ps          202.4 ps
ctl_clk  SS      368.0 ps, spread 13.4 ps     328.1 to 348.6 ps          347.1 ps
ctl_clk  TT      not reported                 243.3 to 258.1 ps          256.6 ps
ctl_clk  FF      190.5 ps, spread 6.2 ps      193.5 to 205.1 ps          203.4 ps
======== ======= ============================ ========================== ================================

The two trees end within 7 ps of each other at SS and within 1 ps at FF (route-2), so the 20 ps alignment at the ports is the top level's to keep.

The SRAM macros are clocked ahead of the registers on purpose, which gives the one-cycle window read its time (GPMR specification, Window read). In route-2 the 24 macros' clock pins are 19.7 to 56.3 ps ahead of the registers' mean at SS (304.7 to 341.3 ps) and 1.5 to 28.4 ps ahead at FF. This offset is inside the block, and the top level does not balance to it.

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

Within these budgets the block's own sign-off leaves the following slack at its ports (signoff-2). Setup at SS and hold at FF are the binding corners.

=============================== ============== ============== ============== ==============
Interface, direction            Setup, SS      Hold, SS       Setup, FF      Hold, FF
=============================== ============== ============== ============== ==============
``ref``, in                     115.1 ps       70.5 ps        304.3 ps       22.8 ps
``ref``, out                    180.5 ps       135.0 ps       335.7 ps       70.2 ps
``cand``, in                    91.5 ps        63.2 ps        271.5 ps       17.5 ps
``cand``, out                   122.7 ps       134.0 ps       278.9 ps       69.7 ps
``tmpl``, in                    40.6 ps        74.9 ps        193.3 ps       22.8 ps
``tmpl``, out                   78.6 ps        189.6 ps       234.2 ps       106.8 ps
``syn``, in                     167.1 ps       70.8 ps        355.1 ps       21.4 ps
``syn``, out                    112.1 ps       115.4 ps       295.5 ps       60.2 ps
``blend``, in                   81.6 ps        62.9 ps        261.4 ps       21.9 ps
``blend``, out                  36.1 ps        95.5 ps        199.2 ps       50.1 ps
``csr``, in                     326.9 ps       33.8 ps        592.1 ps       12.0 ps
``csr``, out                    627.8 ps       95.4 ps        751.7 ps       47.1 ps
=============================== ============== ============== ============== ==============

Integration check
-----------------

``scripts/integration_check.tcl`` times the block's boundary as a top level sees it. It loads the kit's technology and cell LEFs, the block's abstract, the block's Liberty view and the kit's cell Liberty of one corner, and links a top whose ports are the block's own. It reads the block's functional SDC with each port delay moved from the block's reference register to the Liberty view's latest insertion, and prints the worst setup and hold slack of each interface. Given the block's own sign-off report of the same corner, it prints the block's figures beside them::

    VIEWS=build/flow/views CORNER=SS BLOCK_TIMING=build/signoff/gpmr/timing/func/SS/sta.tsv \
      openroad -no_init -exit scripts/integration_check.tcl

It was run at SS and FF on the views of final-1 against the sign-off report of signoff-2. Slack is in ps, and the difference is the check's slack less the block's.

=============================== ============== ============== ============== ==============
Interface, direction            Setup, SS      Hold, SS       Setup, FF      Hold, FF
=============================== ============== ============== ============== ==============
``ref``, in                     135.0 (+19.9)  151.0 (+80.5)  303.4 (-0.9)   82.6 (+59.8)
``ref``, out                    224.7 (+44.2)  282.7 (+147.7) 372.9 (+37.2)  133.0 (+62.8)
``cand``, in                    110.5 (+19.0)  143.0 (+79.8)  270.4 (-1.1)   77.5 (+60.0)
``cand``, out                   168.1 (+45.4)  289.4 (+155.4) 317.2 (+38.3)  138.0 (+68.3)
``tmpl``, in                    59.5 (+18.9)   158.5 (+83.6)  193.6 (+0.3)   84.2 (+61.4)
``tmpl``, out                   125.3 (+46.7)  292.3 (+102.7) 273.4 (+39.2)  135.9 (+29.1)
``syn``, in                     184.9 (+17.8)  148.4 (+77.6)  353.5 (-1.6)   80.0 (+58.6)
``syn``, out                    163.1 (+51.0)  385.9 (+270.5) 337.8 (+42.3)  200.8 (+140.6)
``blend``, in                   105.8 (+24.2)  136.3 (+73.4)  262.0 (+0.6)   78.6 (+56.7)
``blend``, out                  85.0 (+48.9)   76.4 (-19.1)   240.8 (+41.6)  26.8 (-23.3)
``csr``, in                     385.6 (+58.7)  78.3 (+44.5)   624.3 (+32.2)  40.0 (+28.0)
``csr``, out                    642.6 (+14.8)  102.8 (+7.4)   760.7 (+9.0)   50.0 (+2.9)
=============================== ============== ============== ============== ==============

Every boundary path meets its budget in the Liberty views. The latest insertion of ``clk`` in the views is 324.0 ps at SS and 219.9 ps at FF, against a mean register arrival of 327.4 and 202.4 ps in the block's own sign-off. Input setup at FF agrees with the block's own figures within 2 ps. Elsewhere the views are optimistic by up to 59 ps of setup and up to 270 ps of hold, and pessimistic by about 20 ps of hold at the blend outputs. The cause has not been traced. One candidate is the 5% derate on the block's clock tree, which sign-off applies to launch and capture separately and a timing model folds into single arcs. The top level must therefore meet the budgets as written rather than the slack of the views, or time the boundary flat from the netlist and SPEF. The reset rows are left out of the table, because the block's reset constraint ignores clock latency while the view carries the insertion inside its arc, so they differ by the insertion.

The check was not run at TT, and it has not been run on a top with its own registers and clock tree.

Pins
----

The pin table ``gpmr_pins.csv`` lists every signal port with its interface, direction, edge, layer and centre in um, in bus order. ``make views`` writes it, and it can be written alone from a final database with ``VIEW=pins openroad -no_init -no_splash -exit flow/views.tcl`` (with ``OUT``, ``KIT``, ``SDC`` and ``THREADS`` set as for the flow). Its edges are the sides of the die polygon, and the notch's own sides are named ``notch south`` and ``notch west``.

In final-1 the 491 signal pins lie on four sides. Each group is spread evenly over its span, from the south end or the west end, in the order given.

=============== ============ ====== ===================== ======================================================================
Interface       Edge         Layer  Span (um)             Order
=============== ============ ====== ===================== ======================================================================
``ref``         west         M4     y 25.500 to 59.148    ``ref_tdata[0]`` to ``[127]``, ``ref_tlast``, ``ref_tready``, ``ref_tvalid``
``cand``        west         M4     y 3.276 to 24.156     ``cand_data[0]`` to ``[47]``, ``cand_ready``, ``cand_valid``
``tmpl``        north        M5     x 44.796 to 80.268    ``tmpl_data[0]`` to ``[63]``, ``tmpl_last``, ``tmpl_ready``, ``tmpl_valid``
``syn``         notch south  M5     x 181.212 to 250.764  ``syn_data[0]`` to ``[15]``, ``syn_ready``, ``syn_valid``
``csr``         south        M5     x 3.468 to 75.516     write address, write data, write response, read address, read data channels
``scan``        south        M5     x 79.260 to 123.516   ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
clocks, resets  south        M5     x 126.300 to 134.604  ``rst_n``, ``ctl_rst_n``, ``clk``, ``ctl_clk``
``blend``       south        M5     x 231.660 to 270.396  ``blend_data[0]`` to ``[103]``, ``blend_ready``, ``blend_valid``
=============== ============ ====== ===================== ======================================================================

Within each AXI4-Lite channel the ports follow in name order, each bus from bit 0.

Placement
---------

The die is the L polygon (0, 0), (272.592, 0), (272.592, 102.330), (177.174, 102.330), (177.174, 170.370), (0, 170.370) in um. The notch at the northeast, 95.418 by 68.040 um, belongs to the entropy decoder. The block has no rows, wires or grid there, and the abstract's obstructions cover only the L, so the top level may place and route in it.

Both instances are placed in R0, in which they were signed off and in which the pin table holds. Each stands with its west edge towards its own pipeline's motion-compensation cache and merge-list builder, its north edge towards reconstruction and its south edge towards the blender and the AXI4-Lite interconnect. The entropy decoder's syntax output for each instance should sit in or beside that instance's notch, next to the syntax pins on the notch's south edge, because 320 ps is the tightest input budget.

Power
-----

The supply pins are the block's M9 straps, 25 for VDD and 25 for VSS, each 1.6 um wide and upright, on a 10.8 um pitch for each rail across the whole L. The decoder's grid lands on them. Signals route on M2 to M7, and M8 and M9 carry the block's mesh.

The specification allots 2.5% of static IR drop to each rail of the block, measured from its M9 supply pins with 1.5 mW for each 128x64 macro, 2.5 mW for each 64x256 macro and 0.4 mW for the 32x46 macro. The drop of the decoder's own grid down to those pins adds to it, so the decoder's budget must keep that share for the block. The block now takes 2.83% on VDD and 3.24% on VSS, at the candidate store on the east edge (signoff-2, an estimate, open).

On the testbench's sustained workload the block draws 129.8 mW at TT, of which 113.4 mW is in the SRAMs (signoff-2). This is an estimate, because the SRAMs have typical-only models.

Samples
-------

The block serves 8-bit video. Its candidate orders follow the costs at 8 bits, so a 10-bit stream must not be reordered by it. Rounding the samples can make two candidates' costs equal and change the order that the signaled indices refer to.

Known weaknesses and open items
-------------------------------

The following are open on the routed database of final-1, each with its figure in the block's list of pending sign-off items:

* Setup at SS misses by 248.4 ps on 104 internal endpoints, on the nets of the sorting network and ranking logic that detour above the edge-cost columns. The new floorplan puts that logic in one channel between the columns. The boundary paths are not among the misses.
* 43 pins at SS exceed the 320 ps slew limit, up to 348.5 ps, on the same nets.
* The eight ``scan_out`` ports have no port buffer, since stitching adds the chains' output gates after the port buffers.
* Sixteen M4 spacing markers remain where a macro's lowest pin meets the macro that abuts it in its column.
* Static IR drop is 2.83% on VDD and 3.24% on VSS against 2.5%.
* The 6.55 um strip between the east edge-cost column and the notch is allowed by the floorplan rule only with a hard blockage.

Weaknesses not yet settled: the ``scan_en`` tree reaches the chains' output gates through up to 18 buffers after routing repair and is timed in shift mode only, at 10 ns. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows. The Liberty views are optimistic at the boundary against the block's own sign-off (see Integration check).
