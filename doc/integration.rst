GPMR integration notes
======================

The decoder carries two ``gpmr`` blocks, one in each inter pipeline. Each is one flat, L-shaped block on ASAP7 with 24 SRAM macros, hardened once and placed twice. It comes in two speed grades from one database, one GDS and one set of views: 1.1 GHz (level ``gpmr``, ``clk`` at 909 ps) and 1.2 GHz (level ``gpmr_1200``, ``clk`` at 833 ps). The decoder picks the grade by its clocks and the constraints it reads; nothing in the hand-off but the SDC views differs. The ports and link formats are in the interface description (GPMR interface), and the function and timing in the GPMR specification.

Figures below name the run they come from. Release 3.1 is the block described here, built by run release-3.1, which gives SIGNOFF PASS at both grades on the same database with the project's own checks passing, the view check among them. Its resets reach every register and clock-gate enable only on a clock edge (see Resets), and its database was built again at 833 ps from synthesis on. Since release 3.0 each SRAM macro is clocked through a clock gate (see Gated macro clocks). Release 3.0 (commit 0c362aa, run release-3.0) and release 2.0 (commit 0793ac8, run release-2.0) are given where a comparison helps.

Views
-----

``make views`` builds every view under ``build/flow/views/`` from the final database. Each Liberty view and each SDC is written in a session of its own with one corner loaded.

======================= ====================== =========== ======= ==================================================
File                    View                   Corner      Mode    Notes
======================= ====================== =========== ======= ==================================================
``gpmr.gds``            layout                 .           .       as streamed by the flow, with fill
``gpmr.lef``            abstract               .           .       obstructions cut to the L, so the notch is free
``gpmr.v``              final netlist          .           .       scan stitched, with every clock-tree and repair cell
``gpmr.spef``           parasitics             kit's RC    .       extracted from the final database
``gpmr_SS.lib``         late timing model      SS          func    0.63 V, 100 C, ``read_liberty -max``
``gpmr_SS_early.lib``   early timing model     SS          func    ``read_liberty -min``
``gpmr_TT.lib``         late timing model      TT          func
``gpmr_TT_early.lib``   early timing model     TT          func
``gpmr_FF.lib``         late timing model      FF          func
``gpmr_FF_early.lib``   early timing model     FF          func
``gpmr_func.sdc``       constraints, 909 ps    .           func    the timer's own copy at the 1.1 GHz grade, as held on the final database
``gpmr_shift.sdc``      constraints, 909 ps    .           shift   the same at the 1.1 GHz grade
``gpmr_1200_func.sdc``  constraints, 833 ps    .           func    the timer's own copy at the 1.2 GHz grade
``gpmr_1200_shift.sdc`` constraints, 833 ps    .           shift   the same at the 1.2 GHz grade
``gpmr_pins.csv``       pin table              .           .       every signal port's edge, layer and centre
======================= ====================== =========== ======= ==================================================

Each corner has a late and an early timing model, to be read together with ``read_liberty -max`` and ``read_liberty -min``. Both hold the same setup and hold checks at every input, and they differ in the clock-to-output arcs, which hold the latest arrival in the late model and the earliest in the early one. The checks carry the block's own on-chip variation (5% on cells and nets, 10% on the SRAMs), so the top level must not derate cell checks (``set_timing_derate -cell_check``) on the block. The clock-to-output arcs are nominal, and the top level's cell-delay derate applies to them as to its own cells. The checks are scalars, written at the largest transition that the views allow at a pin on late paths (data inputs 80, 60 and 50 ps, clock pins 40, 30 and 25 ps at SS, TT and FF) and at none on early paths, so they hold for any transition up to those figures. The clock-tree path arcs give the block's clock insertion. ``gpmr_<corner>_nominal.lib`` in the same folder is OpenSTA's own model, from which the two are written, and is not part of the hand-off.

The Liberty views serve both grades: their checks and arcs are referred to the block's clock pins and do not depend on the period. The four SDC files, one for each mode at each grade, are the timer's copies of the project's two constraints files, whose core period and reset bound come from ``CORE_PERIOD_PS`` (909 or 833). Each SDC file stands alone. They source no file and read no variable, and a fresh OpenSTA session reads each without a message from the hand-off netlist and the kit's Liberty. The port delays in them are counted from the clock arrival at one register inside the block, the one nearest the mean arrival (``-reference_pin``), chosen on the final parasitics as in the block's sign-off, so they apply to the netlist view only. A top level that times the block by its Liberty views needs no port delays of the block, because the checks and arcs are referred to the block's clock pins.

Kit
---

The foundry's memory release withdrew the 256x64 single-port shape, fakeram_256x64. Every stage of the block's flow reads a run-time copy of the ASAP7 platform that leaves out every view of that shape and fails if any file of the copy still names it. ``make kit`` builds the copy under ``build/kit/asap7`` with ``flow/kit/restrict_kit.sh build/kit/asap7 L SL``, which reads the platform from ``$FLOW_HOME/platforms/asap7``.

The top level must build from such a copy as well, made by the same script with its own folder and threshold flavours, and point every stage's LEF, Liberty and GDS paths at it. ``scripts/check_withdrawn_macro.sh`` then fails on any netlist or DEF that names the shape, and is run on the top's netlists and DEF as on the block's.

Clocks
------

``clk`` runs at 1.1 GHz (909 ps) or 1.2 GHz (833 ps) by grade. ``ctl_clk`` is the clock generator's 2:1 division of the same source, and its rising edges must lie within 20 ps of every other rising edge of ``clk`` at the block's ports. The block's SDC adds those 20 ps to the uncertainty of every path between the two clocks (47 ps for setup and 28 ps for hold), and the sign-off configuration declares them related, so there is no synchronizer between them. In shift mode both clock ports carry the tester's 100 MHz clock.

Each clock has its own tree inside the block. The top level balances its registers at the block's boundary to the block's insertion delay, which the Liberty views give as the clock-tree path of each clock pin. OpenROAD's tree builder balances a macro to the latest of these figures.

======== ======= ============================ ============================ ======================== =============================
Clock    Corner  Mean at registers (cts-12    Mean at registers (ECO of    Liberty views (release   Mean at sign-off (release-3.1)
                 tree stage), estimated wires release 3.1), extracted      3.1), clock-tree arcs
======== ======= ============================ ============================ ======================== =============================
clk      SS      289.9 ps, spread 40.3 ps     273.5 ps, spread 46.4 ps     201.0 to 273.1 ps        252.4 ps
clk      TT      not reported                 not reported                 156.2 to 209.1 ps        194.8 ps
clk      FF      157.8 ps, spread 23.9 ps     149.3 ps, spread 23.9 ps     130.7 to 176.2 ps        162.1 ps
ctl_clk  SS      290.3 ps, spread 14.1 ps     272.2 ps, spread 14.6 ps     237.0 to 259.0 ps        254.9 ps
ctl_clk  TT      not reported                 not reported                 182.0 to 197.8 ps        194.6 ps
ctl_clk  FF      158.4 ps, spread 6.1 ps      149.0 ps, spread 6.1 ps      150.4 to 162.8 ps        159.9 ps
======== ======= ============================ ============================ ======================== =============================

The insertion delays are the same at both grades, since one database serves them. Release 3.0's tree gave 282.6 ps at the tree stage, 269.3 ps extracted and 248.6 ps in sign-off for ``clk`` at SS, release 2.0's 283.7, 270.6 and 249.5 ps, and release 1.0's 385.2, 345.9 and 321.3 ps. In release 3.1 the two trees end within 2.5 ps of each other at SS, 0.2 ps at TT and 2.2 ps at FF in sign-off (``ctl_clk`` later at SS, earlier at TT and FF), so the clock generator's 20 ps alignment at the ports holds inside the block within that amount. The control clock's path runs beside the core trunk through buffers of the same cells, so the two trees follow each other across corners, and the ECO stage trims the control line on extracted wires. The Liberty views' ranges are the clock-tree path arcs (rise) of the register clock pins and macro clock pins in each model, written in a session of its own for each corner.

The core tree keeps release 1.1's structure (runs/cts-6.rst), with the macro clock gates on macro leaf buffers of their own in place of the macro buffers (runs cts-11 and cts-12, runs/cts-7.rst). It has a BUFx24 root buffer at the ``clk`` pin, a centre buffer, two four-way trunk levels on M6 and M7, 67 region drivers that drive the register clock gates and their clones, and twelve macro leaf buffers on the first trunk level that drive the 24 macro clock gates (release 3.1). A register is five buffers and a gate from the port. The top level balances its registers at the block's boundary to these insertion delays.

The SRAM macros are clocked ahead of the registers on purpose, which gives the one-cycle window read its time (GPMR specification, Window read). The tree stage sizes each macro's clock gate and macro leaf buffer for a lead of 40 ps on the registers' mean at SS. A gate takes about 51 ps into its macro's clock pin at SS, against about 45 ps for release 2.0's macro buffer. The pin channels hold no rows, so the gates of window banks 4 to 6 and 12 to 14 stand 20 to 28 um from their macros' clock pins, against 2 to 4 um for the other gates (release 3.1, runs/route-6.rst). In release 3.1 the lead falls short of 40 ps for 19 of the 24 macros. On the route stage's extracted wires (run route-6) the macros lead the registers' mean (273.5 ps at SS, 149.3 ps at FF) as follows:

============================================================================================================== =============== ===============
Macros                                                                                                         Lead at SS      Lead at FF
============================================================================================================== =============== ===============
edge-cost store 3, template store 1, window banks 4, 10 and 11                                                 40.3 to 44.2 ps 16.8 to 20.3 ps
edge-cost stores 0 to 2, template store 0, result and candidate stores, window banks 0 to 3, 7 to 9, 12 and 13 33.1 to 39.2 ps 12.3 to 19.5 ps
window banks 5, 6, 14 and 15                                                                                   24.6 to 30.9 ps 5.5 to 13.6 ps
============================================================================================================== =============== ===============

On their own extracted wires, release 3.0's macros led by 12.6 to 44.2 ps at SS and -2.9 to 25.9 ps at FF, and release 2.0's by 29.3 to 48.4 ps at SS and 5.3 to 30.0 ps at FF. Setup and hold are met at both grades with the leads above. The offset is inside the block and is covered by its sign-off.

Gated macro clocks
------------------

From release 3.0 each SRAM macro is clocked only on its access cycles (GPMR specification, Macro clocks). Its wrapper puts a clock gate (ICG) between the core clock and the macro's clock pin, and the gate stands beside that pin in place of release 2.0's macro buffer. The gates are ICGx4 or ICGx5 in LVT or SLVT, sized with their macro leaf buffers for the lead (see Clocks) and left alone by every later sizing or threshold-voltage swap. The gate is enabled by the macro's chip enable, which also drives the macro's ``ce_in`` and is formed from registers inside the block, never directly from an input port. A window read enables only the banks that hold the words its lanes use. The gate's test enable is ``scan_en``, so every macro is clocked on every cycle in shift mode.

The macros' clock pins are inside the block, so the top level sees no new pin, port, SDC clock or timing arc. The pin table and the LEF abstract are unchanged (see Pins). The gates' enable and clock paths lie inside the block, where its own sign-off times them. ``make timing-classes`` on release 3.1's final database at 833 ps gives the enables' worst paths as follows:

================ =============== ===============
Macros           Setup at SS     Hold at FF
================ =============== ===============
window banks     +232.8 ps       +105.0 ps
template stores  +344.8 ps       +110.7 ps
edge-cost stores +195.1 ps       +106.0 ps
result store     +352.4 ps       +143.3 ps
candidate store  +165.2 ps       +130.9 ps
================ =============== ===============

``scan_en`` must be held static at 0 in functional mode, as before, because sign-off times it as a constant in both modes. When high it now also opens every macro's gate.

A core reset stops the macros' clocks only through the registers that form each enable. A macro can therefore still be clocked on the first three ``clk`` edges after ``rst_n`` falls, by work inside the block, and on no later edge until the first access after the release (GPMR specification, Clocks, resets and modes). No port completes a transfer in that time. ``make test-reset-clocks`` checks this in the testbench's core-reset runs, on the RTL.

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

Every ready and valid output of the block falls as soon as its reset is asserted, and the registers behind them take the reset only on a clock edge (GPMR specification, Clocks, resets and modes). A reset of any length, even shorter than a clock period, has its full effect. A read of STATUS, ERROR or UNITS accepted after edge 3 of a core reset returns 0. After ``rst_n`` is released, the link readies rise on the fourth ``clk`` edge, two edges for the synchronizer and two for the delay flip-flops that drive the synchronous resets. The control domain is out of reset on the fourth ``ctl_clk`` edge after ``ctl_rst_n`` is released, so a transaction offered from the release is accepted on the sixth. Both resets reach their synchronizers within one core period of the port (909 ps, or 833 ps at the 1.2 GHz grade), and they have no hold requirement.

A framing error on any link (GPMR specification, Errors) halts the block until the next core reset. Every link ready falls and stays low, while the AXI4-Lite port keeps answering. No blend beat is loaded from the second ``clk`` edge after the block takes the bad beat from its skid buffer, so a syntax word still in the selector then gets none, and no link accepts a transfer from the third edge. A beat already in the blend buffer is still offered. The ERROR register tells which link broke the framing. The decoder recovers by asserting ``rst_n``, which restarts the block and every link partner at a unit boundary.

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
resets                          .        one period   ``rst_n``, ``ctl_rst_n`` to their synchronizers, 909 or 833 ps max
=============================== ======== ============ ====================================================

Within these budgets the block leaves the following slack at its ports in release 3.1 at 833 ps: the worst path of each interface and direction, timed by ``scripts/timing_classes.tcl`` on the final database and its extracted parasitics (``make timing-classes``, whose worst setup, +20.4 ps, and worst hold, +10.4 ps, equal sign-off's). Only 833 ps was timed this way for release 3.1. At 909 ps setup gains the 76 ps between the periods (152 ps on ``csr``, whose clock is divided), and hold does not depend on the grade. Setup at SS and hold at FF are the binding corners. The thinnest are setup at SS on the ``ref`` outputs (+25.0 ps), the ``tmpl`` inputs (+34.0 ps) and the ``scan`` inputs (+38.5 ps), and hold at FF on the ``ref``, ``syn`` and ``cand`` inputs (+10.9, +10.9 and +11.0 ps). In release 3.0 the ``ref`` outputs had +80.9 ps of setup at SS and the ``tmpl`` inputs +48.1 ps.

====================  =========  =========  ========  ========
Interface, direction  Setup, SS  Setup, FF  Hold, SS  Hold, FF
====================  =========  =========  ========  ========
``ref``, in           46.8 ps    231.9 ps   42.1 ps   10.9 ps
``ref``, out          25.0 ps    215.0 ps   169.1 ps  86.9 ps
``cand``, in          114.7 ps   237.3 ps   31.8 ps   11.0 ps
``cand``, out         56.2 ps    200.8 ps   136.5 ps  64.1 ps
``tmpl``, in          34.0 ps    160.7 ps   44.7 ps   11.6 ps
``tmpl``, out         43.7 ps    174.1 ps   158.8 ps  85.4 ps
``syn``, in           107.2 ps   269.1 ps   26.3 ps   10.9 ps
``syn``, out          42.4 ps    210.1 ps   262.6 ps  161.4 ps
``blend``, in         82.5 ps    179.3 ps   88.6 ps   91.0 ps
``blend``, out        80.3 ps    195.7 ps   97.4 ps   47.1 ps
``csr``, in           153.4 ps   427.2 ps   35.3 ps   11.5 ps
``csr``, out          443.7 ps   587.3 ps   93.9 ps   46.6 ps
``scan``, in          38.5 ps    174.9 ps   36.3 ps   20.0 ps
====================  =========  =========  ========  ========

View check
----------

``scripts/view_check.py`` proves the Liberty views as a top level uses them. It builds a test top with ``scripts/view_top.py``: the block, a launch register on every input and a capture register on every output, clocked through a chain of ten buffers and a leaf buffer for each interface, so that the top's registers have a clock latency of their own. OpenSTA times the top with one SDC (``constraints/view_top.sdc``, the block's clocks, uncertainties and derates) twice at each corner, once with the block flat from its final netlist and SPEF and once with the late and early views in place of the netlist. ``read_spef -path`` would leave the wires of the block's input ports out, since their drivers are the top's registers, so the flat timing reads a SPEF of the whole top that ``view_top.py`` writes from the block's. For every interface, direction and check, the views may read at most 5 ps more slack than the flat timing and at most 30 ps less, and the check fails otherwise::

    python3 scripts/view_check.py --views build/flow/views --out build/view-check

``make signoff`` runs it on the views it writes, at 833 ps, and ``make view-check`` runs it alone (the test top's constraints take ``CORE_PERIOD_PS`` like the block's; the views do not depend on the period). In release-3.1 the 78 timed pairs of the 84 printed lay within -19.3 and -1.5 ps of the flat timing: -19.3 to -3.0 ps at SS, -16.0 to -2.1 ps at TT and -12.5 to -1.5 ps at FF, so the views read less slack than the block has and never more (release 2.0: -20.1 to -1.5 ps). Each figure below is the views' slack at the test top at 833 ps, with the views' slack less the flat timing's in brackets, in ps. The slack belongs to the test top, whose registers are not balanced to the block's insertion, and only the difference is the views' error. The scan outputs are held low in functional mode and have no path.

==============  ===============  ==============  ===============  =============  ===============  =============
Interface       Setup, SS        Hold, SS        Setup, TT        Hold, TT       Setup, FF        Hold, FF
==============  ===============  ==============  ===============  =============  ===============  =============
``ref``, in     372.7 (-5.9)     54.7 (-13.4)    509.7 (-4.8)     26.7 (-8.3)    588.5 (-3.7)     6.2 (-5.6)
``ref``, out    316.4 (-8.6)     129.8 (-3.2)    449.6 (-5.7)     97.8 (-2.1)    521.5 (-4.0)     79.0 (-1.6)
``cand``, in    509.6 (-13.8)    29.8 (-12.9)    604.2 (-9.0)     10.2 (-8.1)    655.7 (-6.1)     -2.1 (-5.7)
``cand``, out   368.0 (-8.5)     127.0 (-3.3)    480.8 (-5.6)     92.3 (-2.2)    544.2 (-3.9)     71.6 (-1.6)
``tmpl``, in    473.9 (-9.8)     46.0 (-12.9)    570.0 (-9.2)     18.1 (-8.1)    621.6 (-6.2)     0.6 (-5.7)
``tmpl``, out   415.0 (-8.6)     136.7 (-3.2)    516.2 (-5.7)     105.5 (-2.1)   569.8 (-4.0)     85.7 (-1.5)
``syn``, in     414.0 (-16.1)    19.8 (-15.2)    535.5 (-11.9)    8.9 (-8.6)     600.6 (-9.0)     -6.2 (-5.6)
``syn``, out    274.9 (-8.3)     250.7 (-3.4)    402.8 (-5.4)     200.5 (-2.4)   467.9 (-3.6)     170.0 (-1.8)
``blend``, in   452.4 (-6.7)     102.7 (-13.2)   538.7 (-6.4)     73.7 (-7.4)    585.4 (-5.8)     52.7 (-4.4)
``blend``, out  399.4 (-8.6)     63.4 (-3.2)     493.0 (-5.7)     50.4 (-2.1)    544.5 (-4.0)     42.9 (-1.5)
``csr``, in     1031.0 (-19.3)   20.1 (-14.2)    1221.9 (-16.0)   7.2 (-9.2)     1328.0 (-12.5)   -4.7 (-6.6)
``csr``, out    1255.9 (-9.1)    83.0 (-3.0)     1364.8 (-5.8)    62.8 (-2.2)    1427.4 (-4.2)    51.9 (-1.7)
``scan``, in    481.3 (-19.2)    29.3 (-15.1)    584.1 (-16.0)    16.0 (-9.3)    640.0 (-12.5)    2.7 (-5.6)
==============  ===============  ==============  ===============  =============  ===============  =============

The views are pessimistic by up to 19 ps on input checks, which are written at the largest transition that the views allow and which the test top's drivers do not reach, and by 1.5 to 9.1 ps on output arcs (release-3.1). OpenSTA's scalar checks do not follow the transition at a pin, so a top whose drivers give more than the transitions above must add margin of its own. At SS, each picosecond of data transition above 80 ps costs up to 0.33 ps of setup at an input, and each picosecond of clock transition above 40 ps costs about 0.24 ps of hold at an input and of setup at an output (run views-2, runs/views-1.rst). The resets are left out, because their constraint is a maximum delay that ignores clock latency, and their checks in the views are OpenSTA's, without derates. The check itself was seen to fail on two bad inputs in ``make check-bad-inputs``: OpenSTA's own model in place of the late and early views (up to 206.5 ps more hold slack than flat timing at the ``cand`` output), and the FF views given as SS. The path-by-path causes of release 1.1's differences are in runs/views-1.rst.

Pins
----

The pin table ``gpmr_pins.csv`` lists every signal port with its interface, direction, edge, layer and centre in um, in bus order. ``make views`` writes it, and it can be written alone from a final database with ``VIEW=pins openroad -no_init -no_splash -exit flow/views.tcl`` (with ``OUT``, ``KIT``, ``SDC`` and ``THREADS`` set as for the flow). Its edges are the sides of the die polygon, and the notch's own sides are named ``notch south`` and ``notch west``.

In release 3.1, as in every release since final-3, the 491 signal pins lie on four sides. The floorplan and view scripts that place and write the pins are those of release 3.0, whose pin table and LEF abstract's outline and pins equal release 2.0's (``scripts/compare_views.py``: 491 rows and 493 pins), and those equal release 1.2's (runs/release-2.0.rst). Each group is spread evenly over its span, from the south end or the west end, in the order given.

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

The specification allots 2.5% of static IR drop to each rail of the block, measured from its M9 supply pins with 1.5 mW for each 128x64 macro, 2.5 mW for each 64x256 macro and 0.4 mW for the 32x46 macro. The drop of the decoder's own grid down to those pins adds to it, so the decoder's budget must keep that share for the block. The block takes 1.34% (9.4 mV) at the 1.2 GHz grade and 1.23% (8.6 mV) at the 1.1 GHz grade, the worst rail in each (release-3.1, estimates), against 0.85% and 0.78% in release 3.0 and 1.36% and 1.27% in release 2.0.

On the testbench's sustained workload the block draws 71.5 mW at TT at the 1.2 GHz grade, of which 57.7 mW is in the SRAMs, 4.19 mW in the clock tree and 3.20 mW is leakage, and 69.0 mW at the 1.1 GHz grade, of which 56.4 mW is in the SRAMs and 3.84 mW in the clock tree, with the same leakage (release-3.1; release 3.0 drew 71.6 and 69.1 mW, runs release-3.0 and power-2). Release 2.0 clocked every macro on every cycle and drew 135.2 mW and 127.4 mW, of which 120.0 mW and 113.4 mW was in the SRAMs. The 24 macro clock pins alone fall from 77.5 mW to 15.5 mW at 833 ps.

These figures are estimates, because the SRAMs have typical-only models, which charge a macro's clock energy only on the edges that reach its clock pin. A real SRAM still draws some clock energy when it is deselected, so silicon will save less than the model shows. The workload holds only 64x64 units. A sustained stream of 8x8 units raises the clock duty of the result store and the two ranked edge-cost stores, which by arithmetic adds about 3 mW at 833 ps (run power-2), and that case was not simulated.

Samples
-------

The block serves 8-bit video. Its candidate orders follow the costs at 8 bits, so a 10-bit stream must not be reordered by it. Rounding the samples can make two candidates' costs equal and change the order that the signaled indices refer to.

Known weaknesses and open items
-------------------------------

No sign-off item is open on release 3.1's routed database at either grade, and the block's list of pending sign-off items is empty. Release 3.1 holds at least +10.4 ps of hold at every corner in both modes, above the +5 ps that the block keeps for flat timing at the top, and +20.4 ps of setup at SS at 833 ps. The items that were open on final-1 closed in release 1.0 as follows:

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

Weaknesses not yet settled:

- The macros' 40 ps clock lead is met for 5 of the 24 macros in release 3.1 (24.6 to 44.2 ps at SS on the route stage's extracted wires; see Clocks).
- The power figures are estimates, and the workload leaves out small units (see Power).
- ``scan_en`` reaches the scan flops through a balanced tree of at most seven buffers, built at placement. Sign-off holds it constant in both modes, so its transition is not timed.
- The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows a draw. Five draws on release 1.1 and five on release 2.0's database found no marker outside the stock rules (runs/drc-seeds.rst, runs/drc-seeds-2.rst), and so did the sign-off draws of releases 3.0 and 3.1.
- The views' checks are scalars, written at the transitions given under Views, the resets' checks in the views carry no derate, and the view check runs at 833 ps only (see View check).

The scan stitch at placement now buffers every scan input beside its pin, and the ECOs of releases 3.0 and 3.1 found no input unbuffered. In release 2.0 two scan inputs got that buffer only from the ECO.
