GPMR integration notes
======================

The decoder carries two ``gpmr`` blocks, one in each inter pipeline. Each is one flat, L-shaped block on ASAP7 with 24 SRAM macros, hardened once and placed twice. It comes in two speed grades from one database, one GDS and one set of views: 1.1 GHz (level ``gpmr``, ``clk`` at 909 ps) and 1.2 GHz (level ``gpmr_1200``, ``clk`` at 833 ps). The decoder picks the grade by its clocks and the constraints it reads; nothing in the hand-off but the SDC views differs. The ports and link formats are in the interface description (GPMR interface), and the function and timing in the GPMR specification.

Figures below name the run they come from. Release 2.0 is commit 0793ac8, built from a clean clone by run release-2.0, which gives SIGNOFF PASS at both grades on the same database with the project's own checks passing, the view check among them. Its database was closed at 833 ps with release 1.2's scripts and settings (runs/grade-2.rst); release 1.2 (commit 59ec828) was closed at 909 ps only, and its figures are in runs/release-1.2.rst.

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
Clock    Corner  Mean at registers (grade-2   Mean at registers (ECO of    Liberty views (release   Mean at sign-off (release-2.0)
                 tree stage), estimated wires grade-2), extracted          2.0), clock-tree arcs
======== ======= ============================ ============================ ======================== =============================
clk      SS      283.7 ps, spread 44.1 ps     270.6 ps, spread 50.6 ps     194.0 to 268.9 ps        249.5 ps
clk      TT      not reported                 not reported                 144.7 to 208.5 ps        191.7 ps
clk      FF      152.8 ps, spread 31.0 ps     146.3 ps, spread 36.6 ps     117.2 to 174.9 ps        158.9 ps
ctl_clk  SS      283.3 ps, spread 15.3 ps     271.8 ps, spread 14.5 ps     237.0 to 258.0 ps        255.1 ps
ctl_clk  TT      not reported                 not reported                 179.6 to 194.7 ps        192.4 ps
ctl_clk  FF      151.4 ps, spread 6.5 ps      146.4 ps, spread 6.4 ps      147.2 to 159.0 ps        156.8 ps
======== ======= ============================ ============================ ======================== =============================

The insertion delays are the same at both grades, since one database serves them. Release 1.2's tree (release 1.1's, run cts-6) gave 284.0 ps at the tree stage, 274.9 ps extracted and 253.6 ps in sign-off for ``clk`` at SS; in release 1.0 the same figures were 385.2, 345.9 and 321.3 ps. In release 2.0 the two trees end within 5.6 ps of each other at SS, 0.7 ps at TT and 2.1 ps at FF in sign-off (``ctl_clk`` later at SS and TT, earlier at FF), so the clock generator's 20 ps alignment at the ports holds inside the block within that amount. The control clock's path runs beside the core trunk through buffers of the same cells, so the two trees follow each other across corners, and the ECO stage trims the control line on extracted wires. The Liberty views' ranges are the clock-tree path arcs (rise) of the register clock pins and macro clock pins in each model, written in a session of its own for each corner.

The core tree (runs/cts-6.rst, built again at 833 ps in grade-2): a BUFx24 root buffer at the ``clk`` pin, a centre buffer, two four-way trunk levels on M6 and M7, 71 region drivers that drive the 1,163 clock gates and clones, and 24 macro buffers on the trunk's last level; five buffers and a gate from the port to a register. The top level balances its registers at the block's boundary to these insertion delays.

The SRAM macros are clocked ahead of the registers on purpose, which gives the one-cycle window read its time (GPMR specification, Window read). The tree stage sizes each macro's clock buffer for a lead of 40 ps on the registers' mean at SS. On the route stage's extracted wires of grade-2 the 24 macros' clock pins are 29.3 to 48.4 ps ahead of the registers' mean at SS (270.6 ps) and 5.3 to 30.0 ps ahead at FF; window banks 4 to 6 hold the smallest leads, since their buffers are already at the largest size. This offset is inside the block and is covered by its sign-off.

Gated macro clocks
------------------

From release 3.0 each SRAM macro is clocked only on its access cycles. Its wrapper puts a clock gate (ICG) between the core clock and the macro's clock pin, and the gate stands beside that pin in place of release 2.0's macro buffer, so its size sets the macro's lead. The gate is enabled by the macro's chip enable, which also drives the macro's ``ce_in`` and is formed from registers inside the block, never directly from an input port. A window read enables only the banks that hold the words its lanes use. The gate's test enable is ``scan_en``, so every macro is clocked on every cycle in shift mode.

The macros' clock pins are inside the block, so the top level sees no new pin, port, SDC clock or timing arc. The pin table and the LEF abstract stay as release 2.0's, and the gates' enable and clock paths lie inside the block, where its own sign-off times them. ``scan_en`` must be held static at 0 in functional mode, as before, because sign-off times it as a constant in both modes. When high it now also opens every macro's gate.

The power figures of the gated block will come from release 3.0's sign-off, and until then the figures under Power are release 2.0's. They will be estimates as well, because they rest on the SRAMs' typical-only models, which charge a macro's clock energy only on the edges that reach its clock pin. A real SRAM still draws some clock energy when it is deselected, so silicon will save less than the model shows.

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

Every ready and valid output of the block falls as soon as its reset is asserted. After ``rst_n`` is released, the link readies rise on the fourth ``clk`` edge, two edges for the synchronizer and two for the delay flip-flops that drive the synchronous resets. The control domain likewise waits four ``ctl_clk`` edges after ``ctl_rst_n`` is released before it accepts an AXI4-Lite transaction. Both resets reach their synchronizers within one core period of the port (909 ps, or 833 ps at the 1.2 GHz grade), and they have no hold requirement.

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
resets                          .        one period   ``rst_n``, ``ctl_rst_n`` to their synchronizers, 909 or 833 ps max
=============================== ======== ============ ====================================================

Within these budgets the block leaves the following slack at its ports in release 2.0, at both grades, in ps: the worst path of each interface and direction, timed by ``scripts/timing_classes.tcl`` on the final database with sign-off's extraction and the constraints at 833 ps and at 909 ps (``make timing-classes``; its worst setup, +20.6 ps at 833 ps, and its worst hold, +11.0 ps, equal sign-off's). Hold does not depend on the grade, and setup moves by the 76 ps between the periods (152 ps on ``csr``, whose clock is divided). Setup at SS and hold at FF are the binding corners. The thinnest are setup at SS at 833 ps on the ``tmpl`` inputs (+27.5 ps) and the ``ref`` inputs (+32.6 ps), and hold at FF on the ``syn`` inputs (+11.5 ps) and the ``ref`` inputs (+11.6 ps).

====================  =============  =============  =============  =============  ========  ========
Interface, direction  Setup SS, 833  Setup SS, 909  Setup FF, 833  Setup FF, 909  Hold, SS  Hold, FF
====================  =============  =============  =============  =============  ========  ========
``ref``, in           32.6 ps        108.6 ps       225.4 ps       301.4 ps       44.7 ps   11.6 ps
``ref``, out          90.5 ps        166.5 ps       241.3 ps       317.3 ps       195.6 ps  100.2 ps
``cand``, in          94.1 ps        170.1 ps       236.7 ps       312.7 ps       51.5 ps   14.4 ps
``cand``, out         73.9 ps        149.9 ps       208.6 ps       284.6 ps       128.0 ps  66.0 ps
``tmpl``, in          27.5 ps        103.5 ps       147.1 ps       223.1 ps       45.5 ps   25.8 ps
``tmpl``, out         75.2 ps        151.2 ps       195.1 ps       271.1 ps       164.3 ps  87.4 ps
``syn``, in           114.8 ps       190.8 ps       263.0 ps       339.0 ps       20.9 ps   11.5 ps
``syn``, out          146.3 ps       222.3 ps       302.6 ps       378.6 ps       203.7 ps  103.2 ps
``blend``, in         39.3 ps        115.3 ps       202.1 ps       278.1 ps       48.6 ps   17.9 ps
``blend``, out        139.9 ps       215.9 ps       265.9 ps       341.9 ps       93.0 ps   45.5 ps
``csr``, in           207.0 ps       377.8 ps       460.5 ps       617.6 ps       38.4 ps   12.5 ps
``csr``, out          478.8 ps       630.8 ps       596.6 ps       748.6 ps       95.5 ps   47.1 ps
====================  =============  =============  =============  =============  ========  ========

View check
----------

``scripts/view_check.py`` proves the Liberty views as a top level uses them. It builds a test top with ``scripts/view_top.py``: the block, a launch register on every input and a capture register on every output, clocked through a chain of ten buffers and a leaf buffer for each interface, so that the top's registers have a clock latency of their own. OpenSTA times the top with one SDC (``constraints/view_top.sdc``, the block's clocks, uncertainties and derates) twice at each corner, once with the block flat from its final netlist and SPEF and once with the late and early views in place of the netlist. ``read_spef -path`` would leave the wires of the block's input ports out, since their drivers are the top's registers, so the flat timing reads a SPEF of the whole top that ``view_top.py`` writes from the block's. For every interface, direction and check, the views may read at most 5 ps more slack than the flat timing and at most 30 ps less, and the check fails otherwise::

    python3 scripts/view_check.py --views build/flow/views --out build/view-check

``make signoff`` runs it on the views it writes, at 833 ps, and ``make view-check`` runs it alone (the test top's constraints take ``CORE_PERIOD_PS`` like the block's; the views do not depend on the period). In release-2.0 all 78 timed pairs lay within -20.1 and -1.5 ps of the flat timing: -20.1 to -3.0 ps at SS, -16.0 to -2.0 ps at TT and -12.5 to -1.5 ps at FF, so the views read less slack than the block has and never more (release 1.2: -20.2 to -1.2 ps). Each figure below is the views' slack at the test top at 833 ps, with the views' slack less the flat timing's in brackets, in ps. The slack belongs to the test top, whose registers are not balanced to the block's insertion, and only the difference is the views' error. The scan outputs are held low in functional mode and have no path.

==============  ==============  ============  ==============  ============  ==============  ============
Interface       Setup, SS       Hold, SS      Setup, TT       Hold, TT      Setup, FF       Hold, FF
==============  ==============  ============  ==============  ============  ==============  ============
``ref``, in     354.3 (-13.9)   59.9 (-13.8)  498.1 (-9.1)    28.6 (-8.5)   578.6 (-6.1)    9.5 (-5.9)
``ref``, out    385.8 (-8.6)    153.7 (-3.2)  496.0 (-5.7)    113.2 (-2.0)  555.4 (-4.0)    91.2 (-1.6)
``cand``, in    485.8 (-13.9)   52.3 (-13.6)  590.8 (-9.1)    23.4 (-8.3)   650.7 (-6.2)    3.8 (-5.8)
``cand``, out   410.3 (-8.4)    105.4 (-3.3)  507.4 (-5.6)    80.8 (-2.3)   562.8 (-3.8)    65.2 (-1.6)
``tmpl``, in    463.8 (-8.5)    54.0 (-15.1)  553.2 (-8.5)    32.5 (-9.8)   602.5 (-6.9)    17.1 (-6.8)
``tmpl``, out   456.6 (-8.6)    136.2 (-3.2)  548.1 (-5.7)    104.9 (-2.1)  596.8 (-4.0)    85.4 (-1.5)
``syn``, in     418.7 (-15.9)   17.1 (-15.1)  529.5 (-12.1)   10.4 (-9.8)   590.3 (-9.0)    -3.4 (-5.6)
``syn``, out    381.2 (-8.6)    189.2 (-3.2)  500.1 (-5.7)    139.7 (-2.1)  563.7 (-4.0)    111.3 (-1.5)
``blend``, in   417.2 (-5.3)    60.9 (-18.8)  538.1 (-5.1)    35.9 (-10.2)  606.5 (-4.4)    17.5 (-5.8)
``blend``, out  464.3 (-8.6)    56.4 (-3.2)   565.5 (-5.7)    44.6 (-2.1)   620.2 (-3.9)    39.1 (-1.5)
``csr``, in     1084.1 (-19.3)  25.4 (-15.9)  1261.0 (-16.0)  7.2 (-10.1)   1357.3 (-12.5)  -2.2 (-7.1)
``csr``, out    1294.8 (-8.3)   85.9 (-3.0)   1389.7 (-5.1)   62.4 (-2.2)   1441.7 (-4.6)   49.9 (-1.7)
``scan``, in    488.8 (-17.9)   55.0 (-20.1)  587.1 (-15.1)   34.8 (-10.6)  641.9 (-12.0)   13.7 (-7.1)
==============  ==============  ============  ==============  ============  ==============  ============

The views are pessimistic by up to 20 ps on input checks, which are written at the largest transition that the views allow and which the test top's drivers do not reach, and by 1 to 9 ps on output arcs. OpenSTA's scalar checks do not follow the transition at a pin, so a top whose drivers give more than the transitions above must add margin of its own. At SS, each picosecond of data transition above 80 ps costs up to 0.33 ps of setup at an input, and each picosecond of clock transition above 40 ps costs about 0.24 ps of hold at an input and of setup at an output (run views-2, runs/views-1.rst). The resets are left out, because their constraint is a maximum delay that ignores clock latency, and their checks in the views are OpenSTA's, without derates. The check itself was seen to fail on two bad inputs in ``make check-bad-inputs``: OpenSTA's own model in place of the late and early views (up to 206.5 ps more hold slack than flat timing at the ``cand`` output), and the FF views given as SS. The path-by-path causes of release 1.1's differences are in runs/views-1.rst.

Pins
----

The pin table ``gpmr_pins.csv`` lists every signal port with its interface, direction, edge, layer and centre in um, in bus order. ``make views`` writes it, and it can be written alone from a final database with ``VIEW=pins openroad -no_init -no_splash -exit flow/views.tcl`` (with ``OUT``, ``KIT``, ``SDC`` and ``THREADS`` set as for the flow). Its edges are the sides of the die polygon, and the notch's own sides are named ``notch south`` and ``notch west``.

In release 2.0, as in releases 1.2 and 1.1 and final-3, the 491 signal pins lie on four sides; release 2.0's pin table and abstract equal release 1.2's (runs/release-2.0.rst). Each group is spread evenly over its span, from the south end or the west end, in the order given.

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

The specification allots 2.5% of static IR drop to each rail of the block, measured from its M9 supply pins with 1.5 mW for each 128x64 macro, 2.5 mW for each 64x256 macro and 0.4 mW for the 32x46 macro. The drop of the decoder's own grid down to those pins adds to it, so the decoder's budget must keep that share for the block. The block takes 1.36% (9.6 mV) at the 1.2 GHz grade and 1.27% (8.9 mV) at the 1.1 GHz grade, the worst rail in each (release-2.0, estimates).

On the testbench's sustained workload the block draws 135.2 mW at TT at the 1.2 GHz grade, of which 120.0 mW is in the SRAMs, 5.35 mW in the clock tree and 3.21 mW is leakage, and 127.4 mW at the 1.1 GHz grade, of which 113.4 mW is in the SRAMs and 4.90 mW in the clock tree, with the same leakage (release-2.0). Release 1.2 drew 127.1 mW with 4.71 mW in the clock tree at 909 ps. This is an estimate, because the SRAMs have typical-only models.

Samples
-------

The block serves 8-bit video. Its candidate orders follow the costs at 8 bits, so a 10-bit stream must not be reordered by it. Rounding the samples can make two candidates' costs equal and change the order that the signaled indices refer to.

Known weaknesses and open items
-------------------------------

No sign-off item is open on release 2.0's routed database at either grade, and the block's list of pending sign-off items is empty. Release 2.0 holds at least +11.0 ps of hold at every corner in both modes, above the +5 ps that the block keeps for flat timing at the top, and +20.6 ps of setup at SS at 833 ps. The items that were open on final-1 closed in release 1.0 as follows:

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

Weaknesses not yet settled: the ``scan_en`` tree is a balanced tree built at placement, 8 buffers deep after the later repairs (grade-2), and is timed in shift mode only, at 10 ns. Two scan inputs reach their chain's first flop through a buffer that the ECO adds, since placement's port buffering skips the unloaded scan inputs. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows a draw; five draws on release 1.1 found no marker outside the stock rules (runs/drc-seeds.rst), and five draws on release 2.0's database found none either (runs/drc-seeds-2.rst). The views' checks are scalars, written at the transitions given under Views, and the resets' checks in the views carry no derate (see View check).
