GPMR integration notes
======================

The decoder carries two ``gpmr`` blocks, one in each inter pipeline. Each is one flat, L-shaped block on ASAP7 at 1.1 GHz with 24 SRAM macros, hardened once and placed twice. The ports and link formats are in the interface description (GPMR interface), and the function and timing in the GPMR specification.

Figures below name the run they come from. Runs cts-5, route-3, eco-6 and final-3 built the routed database, and the views are written from final-3. Run signoff-5, the sign-off command on that database, gives SIGNOFF PASS, and the project's own checks pass on it (run own-checks-2).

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

======== ======= ============================ ============================ ======================== ============================
Clock    Corner  Mean at registers (route-3)  Mean at registers (eco-6)    Liberty view (final-3)   Mean at sign-off (signoff-5)
======== ======= ============================ ============================ ======================== ============================
clk      SS      345.5 ps, spread 58.6 ps     345.9 ps, spread 58.3 ps     228.5 to 318.7 ps        321.3 ps
clk      TT      not reported                 not reported                 179.8 to 247.6 ps        241.8 ps
clk      FF      182.2 ps, spread 33.4 ps     182.5 ps, spread 33.5 ps     150.2 to 209.3 ps        197.1 ps
ctl_clk  SS      370.4 ps, spread 14.2 ps     370.0 ps, spread 14.4 ps     328.8 to 351.3 ps        348.5 ps
ctl_clk  TT      not reported                 not reported                 244.2 to 260.3 ps        257.8 ps
ctl_clk  FF      192.0 ps, spread 7.4 ps      191.7 ps, spread 7.2 ps      194.7 to 207.2 ps        204.7 ps
======== ======= ============================ ============================ ======================== ============================

The ``ctl_clk`` tree ends 24.9 ps later than the ``clk`` tree at SS and 9.8 ps later at FF (route-3), and 27.2 and 7.6 ps later in signoff-5. The block times the paths between the two clocks on its propagated trees, so this offset is covered by its own sign-off, and the 20 ps alignment at the ports is the top level's to keep.

The SRAM macros are clocked ahead of the registers on purpose, which gives the one-cycle window read its time (GPMR specification, Window read). In route-3 the 24 macros' clock pins are 15.9 to 55.7 ps ahead of the registers' mean at SS (289.8 to 329.6 ps) and 1.9 to 27.0 ps ahead at FF. This offset is inside the block, and the top level does not balance to it.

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

Within these budgets the block's own sign-off leaves the following slack at its ports (signoff-5). Setup at SS and hold at FF are the binding corners.

=============================== ============== ============== ============== ==============
Interface, direction            Setup, SS      Hold, SS       Setup, FF      Hold, FF
=============================== ============== ============== ============== ==============
``ref``, in                     105.8 ps       50.6 ps        299.8 ps       24.2 ps
``ref``, out                    111.2 ps       180.0 ps       289.2 ps       86.1 ps
``cand``, in                    106.5 ps       60.1 ps        271.5 ps       24.7 ps
``cand``, out                   93.4 ps        135.7 ps       253.9 ps       64.1 ps
``tmpl``, in                    48.7 ps        58.3 ps        208.0 ps       24.7 ps
``tmpl``, out                   117.4 ps       162.0 ps       252.5 ps       80.9 ps
``syn``, in                     249.6 ps       72.5 ps        333.5 ps       32.0 ps
``syn``, out                    190.7 ps       271.5 ps       362.3 ps       137.9 ps
``blend``, in                   67.6 ps        76.1 ps        268.0 ps       29.2 ps
``blend``, out                  140.6 ps       84.9 ps        301.2 ps       49.0 ps
``csr``, in                     335.4 ps       34.2 ps        600.3 ps       10.6 ps
``csr``, out                    602.2 ps       92.8 ps        728.3 ps       45.8 ps
=============================== ============== ============== ============== ==============

Integration check
-----------------

``scripts/integration_check.tcl`` times the block's boundary as a top level sees it. It loads the kit's technology and cell LEFs, the block's abstract, the block's Liberty view and the kit's cell Liberty of one corner, and links a top whose ports are the block's own. It reads the block's functional SDC with each port delay moved from the block's reference register to the Liberty view's latest insertion, and prints the worst setup and hold slack of each interface. Given the block's own sign-off report of the same corner, it prints the block's figures beside them::

    VIEWS=build/flow/views CORNER=SS BLOCK_TIMING=build/signoff/gpmr/timing/func/SS/sta.tsv \
      openroad -no_init -exit scripts/integration_check.tcl

It was run at SS and FF on the views of final-3 against the sign-off report of signoff-5. Slack is in ps, and the difference is the check's slack less the block's.

=============================== ============== ============== ============== ==============
Interface, direction            Setup, SS      Hold, SS       Setup, FF      Hold, FF
=============================== ============== ============== ============== ==============
``ref``, in                     128.2 (+22.4)  131.7 (+81.1)  305.3 (+5.5)   77.8 (+53.6)
``ref``, out                    158.5 (+47.3)  352.1 (+172.1) 323.3 (+34.1)  178.9 (+92.8)
``cand``, in                    126.8 (+20.3)  137.2 (+77.1)  277.8 (+6.3)   77.7 (+53.0)
``cand``, out                   139.0 (+45.6)  321.8 (+186.1) 287.3 (+33.4)  160.1 (+96.0)
``tmpl``, in                    70.2 (+21.5)   139.8 (+81.5)  213.8 (+5.8)   79.3 (+54.6)
``tmpl``, out                   158.9 (+41.5)  257.3 (+95.3)  283.2 (+30.7)  123.3 (+42.4)
``syn``, in                     195.8 (-53.8)  152.3 (+79.8)  339.6 (+6.1)   85.0 (+53.0)
``syn``, out                    234.9 (+44.2)  318.7 (+47.2)  394.0 (+31.7)  150.5 (+12.6)
``blend``, in                   94.9 (+27.3)   144.4 (+68.3)  274.1 (+6.1)   79.7 (+50.5)
``blend``, out                  184.5 (+43.9)  70.6 (-14.3)   332.6 (+31.4)  32.4 (-16.6)
``csr``, in                     393.2 (+57.8)  82.6 (+48.4)   631.7 (+31.4)  40.7 (+30.1)
``csr``, out                    618.6 (+16.4)  99.5 (+6.7)    738.7 (+10.4)  48.5 (+2.7)
=============================== ============== ============== ============== ==============

Every boundary path meets its budget in the Liberty views. The latest insertion of ``clk`` in the views is 318.7 ps at SS and 209.3 ps at FF, against a mean register arrival of 321.3 and 197.1 ps in the block's own sign-off. Input setup at FF on ``clk`` agrees with the block's own figures within 7 ps. Elsewhere the views are optimistic by up to 58 ps of setup and up to 186 ps of hold, and pessimistic by about 15 ps of hold at the blend outputs. The cause has not been traced. One candidate is the 5% derate on the block's clock tree, which sign-off applies to launch and capture separately and a timing model folds into single arcs. The ``syn`` inputs at SS are the exception, with 53.8 ps less setup slack in the check. The block's report keeps only the worst path of each endpoint, and at SS the worst path to the selector's clock gates starts at the reset synchronizer, so the block's figure leaves out the path from ``syn_valid`` to those gates, which is its worst at FF. The top level must therefore meet the budgets as written rather than the slack of the views, or time the boundary flat from the netlist and SPEF. The reset rows are left out of the table, because the block's reset constraint ignores clock latency while the view carries the insertion inside its arc, so they differ by about the insertion (283.4 ps at SS and 175.7 ps at FF).

The check was not run at TT, and it has not been run on a top with its own registers and clock tree.

Pins
----

The pin table ``gpmr_pins.csv`` lists every signal port with its interface, direction, edge, layer and centre in um, in bus order. ``make views`` writes it, and it can be written alone from a final database with ``VIEW=pins openroad -no_init -no_splash -exit flow/views.tcl`` (with ``OUT``, ``KIT``, ``SDC`` and ``THREADS`` set as for the flow). Its edges are the sides of the die polygon, and the notch's own sides are named ``notch south`` and ``notch west``.

In final-3 the 491 signal pins lie on four sides. Each group is spread evenly over its span, from the south end or the west end, in the order given.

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

On the testbench's sustained workload the block draws 129.3 mW at TT, of which 113.4 mW is in the SRAMs (signoff-5). This is an estimate, because the SRAMs have typical-only models.

Samples
-------

The block serves 8-bit video. Its candidate orders follow the costs at 8 bits, so a 10-bit stream must not be reordered by it. Rounding the samples can make two candidates' costs equal and change the order that the signaled indices refer to.

Known weaknesses and open items
-------------------------------

No sign-off item is open on the routed database of final-3, and the block's list of pending sign-off items is empty. The new floorplan puts the sorting network and ranking logic in one channel between the edge-cost columns, and the columns fill the height under the notch. The items that were open on final-1 closed as follows:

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

Weaknesses not yet settled: the ``scan_en`` tree is a balanced tree built at placement, 8 buffers deep after the later repairs (eco-6), and is timed in shift mode only, at 10 ns. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows. The Liberty views are optimistic at the boundary against the block's own sign-off (see Integration check).
