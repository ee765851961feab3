GPMR release notes
==================

A GPMR release is one commit. Built by ``make signoff`` from an empty build folder, it gave ``SIGNOFF PASS`` and passed every one of the project's own checks, and the record of that run in ``runs/`` holds the release's figures. Releases 1.0 to 3.0 were built in clean clones, and release 3.1 in the working checkout, whose build folder the flow had filled from empty with inputs equal to that commit's. Releases 1.0 to 2.0 share the RTL frozen at commit 834ab0d with six interpolation lanes, and every release shares the L-shaped outline, the pins, the macros and their placement, and the modes and port budgets. Releases 1.1 and 1.2 each changed the flow from one stage on and kept the database before it, release 2.0 built the whole flow again at 833 ps, release 3.0 changed the RTL for power and built the flow again, and release 3.1 changed the reset qualification in the RTL and built the flow again.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 68

   * - Release
     - Commit
     - Record
     - Change
   * - 3.1
     - b60c41a
     - release-3.1
     - Each reset reaches every register and clock-gate enable only on a clock edge.
   * - 3.0
     - 0c362aa
     - release-3.0
     - Each SRAM's clock gated by its access enable, for power, at both grades from one database.
   * - 2.0
     - 0793ac8
     - release-2.0
     - The 1.2 GHz grade (``gpmr_1200``, 833 ps) beside the 1.1 GHz grade (``gpmr``, 909 ps), from one database closed at 833 ps.
   * - 1.2
     - 59ec828
     - release-1.2
     - The ECO chooses the port reference register on routed wires. Late and early Liberty views, with the view check.
   * - 1.1
     - 2a8d6e0
     - release-1.1
     - The clock trees rebuilt from the stage figures.
   * - 1.0
     - dace6af
     - release-1.0
     - The first signed-off block.

Every figure below names the run that made it. Power and IR drop rest on the SRAMs' typical-only models and are estimates, as is every timing figure of a path through a macro. Releases before 2.0 have the 1.1 GHz grade alone.

Release 3.1
-----------

Release 3.1 mends the resets. In release 3.0 the link and AXI4-Lite inputs, the blend pop and the blend head's gate enable were ANDed with the reset synchronizers' asynchronously cleared outputs, so a control reset asserted just before a ``ctl_clk`` edge could change the enable of the CTRL register's clock gate inside its setup window and corrupt CTRL.ENABLE while the core ran. Those terms now take the delayed reset alone, and the synchronizers' outputs gate only the port outputs (GPMR specification, Clocks, resets and modes). The four-state check gains a control reset racing a CTRL write while a header reaches the intake, which fails on release 3.0's netlist and passes on release 3.1's (run xcheck-race-1). Function, cycle figures, ports, pins, outline, macro placement, modes and limits stay as they are at both grades.

The flow was built again from synthesis on at 833 ps with release 3.0's scripts and one change to the ECO. Its hold repair had lifted two short paths in ``split_eval`` only by loading their launch flops, which the routed wires did not keep, and sign-off read +4.7 ps of hold at FF (run eco-12). The ECO now puts a delay cell at the pin of such an endpoint, and hold rose to +10.4 ps.

======================================== ==================== ==================== ====================
Figure                                   release 3.0,         release 3.1,         release 3.1,
                                         833 ps               909 ps (gpmr)        833 ps (gpmr_1200)
======================================== ==================== ==================== ====================
verdict                                  SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
power at TT on the workload              71.6 mW              69.0 mW              71.5 mW
of it in the SRAMs / clock tree          57.7 / 4.15 mW       56.4 / 3.84 mW       57.7 / 4.19 mW
setup, func, SS / TT / FF                +21.9 / +130.4       +96.4 / +194.8       +20.4 / +118.8
                                         / +175.0 ps          / +236.7 ps          / +160.7 ps
hold, func and shift, SS / TT / FF       +27.2 / +17.5        +26.3 / +16.9        the same
                                         / +11.0 ps           / +10.4 ps
clk tree at the tree stage, mean/spread  282.6 / 36.9 ps      289.9 / 40.3 ps      the same database
clk mean register arrival in sign-off    248.6 ps             252.4 ps             252.4 ps
ctl_clk less clk, SS / TT / FF           +5.9 / +0.2 / -3.3   +2.5 / -0.2 / -2.2   the same
macros' lead at SS, extracted            12.6 to 44.2 ps      24.6 to 44.2 ps      the same
cells, synthesized / routed              56,172 / 59,793      55,765 / 59,335      the same database
SLVT share                               11.1%                8.9%                 the same
static IR drop                           0.85%                1.23%                1.34%
signal wire                              482,097 um           491,242 um           the same
Liberty views less flat timing           -19.1 to -0.7 ps     -19.3 to -1.5 ps     the same views
======================================== ==================== ==================== ====================

The figures are those of run release-3.1 against run release-3.0. Power and IR drop are estimates, and the view check times the views at 833 ps. The hold figures at FF in both modes come from the same path. The macro clock gates' enables meet setup at SS by +165.2 ps at worst and hold at FF by +105.0 ps (``make timing-classes`` at 833 ps on release 3.1's database). The floorplan and view scripts that place and write the pins are release 3.0's, so the pin table and the LEF abstract's outline and pins are unchanged. The views were not compared file by file with release 3.0's, whose build was not kept. The macros' lead reaches 40 ps for 5 of the 24 macros, against 12 in release 3.0, while its worst macro rises from 12.6 to 24.6 ps, as the README's open items say.

Release 3.0
-----------

Release 3.0 gives every SRAM macro a clock that runs only on its access cycles, to cut the block's power. Each SRAM wrapper (``sram_128x64``, ``sram_64x256``, ``sram_32x46``) puts a clock gate (ICG) between the core clock and the macro's clock pin. The gate is enabled by the macro's chip enable, which still drives the macro's ``ce_in``, and its test enable is ``scan_en``, so every macro is clocked on every cycle in shift mode. A window read now enables only the banks that hold the words its lanes use: two or four at six lanes, 3.51 on average on the workload, where release 2.0 enabled four on every read (run power-1). Function, cycle figures, ports, pins, outline, macro placement, modes and limits stay as they are at both grades. The 1.2 GHz grade's sign-off configuration gains a target of at most 100 mW at TT on the testbench's workload, against release 2.0's 135.2 mW (run release-2.0, an estimate).

The tree stage hangs each leaf's macro gates on a macro leaf buffer of their own, fed from the trunk level above, and sizes the leaves and gates for the macros' lead (run cts-7). Placement buffers every scan input in the scan stitch, so the ECO finds no unbuffered input.

======================================== ==================== ==================== ====================
Figure                                   release 2.0,         release 3.0,         release 3.0,
                                         833 ps               909 ps (gpmr)        833 ps (gpmr_1200)
======================================== ==================== ==================== ====================
verdict                                  SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
power at TT on the workload              135.2 mW             69.1 mW              71.6 mW
of it in the SRAMs / clock tree          120.0 / 5.35 mW      56.4 / 3.81 mW       57.7 / 4.15 mW
setup, func, SS / TT / FF                +20.6 / +105.2       +97.9 / +206.4       +21.9 / +130.4
                                         / +147.1 ps          / +251.0 ps          / +175.0 ps
hold, func and shift, SS / TT / FF       +20.6 / +17.2        +27.2 / +17.5        the same
                                         / +11.0 ps           / +11.0 ps
clk tree at the tree stage, mean/spread  283.7 / 44.1 ps      282.6 / 36.9 ps      the same database
clk mean register arrival in sign-off    249.5 ps             248.6 ps             248.6 ps
ctl_clk less clk, SS / TT / FF           +5.6 / +0.7 / -2.1   +5.9 / +0.2 / -3.3   the same
macros' lead at SS, extracted            29.3 to 48.4 ps      12.6 to 44.2 ps      the same
cells, synthesized / routed              55,224 / 59,355      56,172 / 59,793      the same database
SLVT share                               10.5%                11.1%                the same
static IR drop                           1.36%                0.78%                0.85%
signal wire                              498,955 um           482,097 um           the same
Liberty views less flat timing, 78 pairs -20.1 to -1.5 ps     -19.1 to -0.7 ps     the same views
======================================== ==================== ==================== ====================

The figures are those of runs release-3.0 and power-2, against run release-2.0, and the view check times the views at 833 ps. The macro clock gates' enables meet setup at SS by +187.6 ps at worst and hold at FF by +105.0 ps (``make timing-classes`` at 833 ps on the working build of release 3.0's database). The pin table and the LEF abstract's outline and pins equal release 2.0's (``scripts/compare_views.py``). The macros' lead falls short of 40 ps for 12 of the 24 macros, as the README's open items say.

Release 2.0
-----------

Release 2.0 is commit 0793ac8. A clean clone's ``make signoff`` gave ``SIGNOFF PASS`` for ``gpmr`` (909 ps) and for ``gpmr_1200`` (833 ps) on the same database, with 29 checks passed each in both modes at SS, TT and FF. Its summary gave ``9 passed, 0 failed``: the two sign-off steps and the project's seven own checks, which are the grades, floorplan, SLVT share, withdrawn-macro, four-state, scan and view checks (run release-2.0). One database and one GDS serve both grades. The working build of commit d0a4a6b, whose build inputs are the same, gave the same sign-off figures (run signoff-11).

The RTL is release 1.2's, as are the outline, the pins, the macros and their placement, the modes, the port budgets, the cycle figures and the 1.1 GHz grade's limits. The 1.2 GHz grade's limits file is new and differs only in the core and control periods and the reset bound. The constraints of each mode take the core period and the reset bound from ``CORE_PERIOD_PS``, which each sign-off configuration sets, and ``scripts/check_grades.py`` holds the two configurations to differ in the grade alone. The floorplan takes the frozen die and core polygons as fixed figures, so that a new mapping moves only the utilization.

The flow closes at 833 ps from synthesis on, with release 1.2's settings and two script changes. The route stage reads the constraints again on the global routes and after extraction, so its repairs count the port delays from the register that sign-off chooses. The ECO puts a buffer beside every input pin whose net meets logic without one, because one sign-off of the first 833 ps database failed on ``scan_in[5]``, which met its chain's first flop with no buffer (placement's ``buffer_ports`` skips the unloaded scan inputs). The mapping gave release 1.2's netlist, the placement and the tree stage met at 833 ps, global route's repair took -54.8 ps to met, and the ECO's threshold-voltage swaps and repair left +20.6 ps at SS in sign-off with 10.5% SLVT (run grade-2). No RTL change and no pipeline stage was needed. Release 1.2's routed database, timed at 833 ps by clock group and path class, is in run grade-1, and the closure plan followed from it (design review table, G1 to G4).

The hand-off to the decoder's top level is the restricted kit script (``flow/kit/restrict_kit.sh``), the constraints of both modes (with ``CORE_PERIOD_PS`` set to 909 or 833), the views that ``make views`` writes under ``build/flow/views/`` (GDS, L-shaped LEF abstract, final netlist, SPEF, a late and an early Liberty model at SS, TT and FF, the SDC of each mode at each grade, ``gpmr_<mode>.sdc`` at 909 ps and ``gpmr_1200_<mode>.sdc`` at 833 ps, and the pin table ``gpmr_pins.csv``), and the GPMR integration notes, whose figures are release 2.0's. The pin table and the LEF abstract's outline and pins equal release 1.2's (runs/release-2.0.rst, Pins and outline).

Sign-off figures of run release-2.0 (runs/release-2.0.rst, from the two sign-off reports):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 GHz grade (``gpmr``, 909 ps)
     - 1.2 GHz grade (``gpmr_1200``, 833 ps)
   * - verdict
     - ``SIGNOFF PASS gpmr: 29 passed``
     - ``SIGNOFF PASS gpmr_1200: 29 passed``
   * - setup, func, SS / TT / FF
     - +96.6 / +181.2 / +223.1 ps
     - +20.6 / +105.2 / +147.1 ps
   * - hold, func, SS / TT / FF
     - +20.9 / +17.2 / +11.0 ps
     - the same
   * - hold, shift, SS / TT / FF
     - +20.6 / +17.2 / +11.0 ps
     - the same
   * - setup, shift, SS (the resets' bound)
     - +897.3 ps
     - +821.3 ps
   * - ``clk`` mean register arrival, SS
     - 249.5 ps
     - the same
   * - ``ctl_clk`` less ``clk``, SS / TT / FF
     - +5.6 / +0.7 / -2.1 ps
     - the same
   * - clock skew, sign-off's figure / at the port registers
     - 52.5 / 20.1 ps
     - the same
   * - clock-pin slew at TT
     - 42.5 ps
     - the same
   * - power at TT on the workload (estimate)
     - 127.4 mW, 113.4 in the SRAMs, 4.90 in the clock tree, 3.21 leakage
     - 135.2 mW, 120.0 in the SRAMs, 5.35 in the clock tree, 3.21 leakage
   * - static IR drop (estimate)
     - 1.27%
     - 1.36%
   * - cells, synthesized / routed
     - 55,224 / 59,355
     - the same database
   * - cell area, routed; signal wire
     - 8,406 um2; 498,955 um
     - the same
   * - SLVT share (own check)
     - 10.5%
     - the same
   * - DRC stock markers in the deck's draw
     - 61,480
     - 61,480
   * - Liberty views less flat timing of a test top (view check)
     - 78 timed pairs from -20.1 to -1.5 ps at SS, TT and FF, timed at 833 ps
     - the same views

The view check prints 84 pairs, three corners of seven interfaces in both directions and both checks. The six pairs of the scan outputs at the three corners have no path in functional mode, since the scan outputs are held low, so 78 pairs are timed. Their differences lie from -20.1 to -3.0 ps at SS, -16.0 to -2.0 ps at TT and -12.5 to -1.5 ps at FF (run release-2.0, GPMR integration notes, View check).

Release 2.0's own targets, beside release 1.2's figures:

.. list-table::
   :header-rows: 1
   :widths: 18 16 24 26 16

   * - Target
     - Aim
     - Release 1.2 (909 ps)
     - Release 2.0
     - Runs
   * - setup at SS at 833 ps
     - at least +10 ps
     - -54.5 ps, 891 endpoints below +10 ps
     - +20.6 ps
     - grade-1; release-2.0
   * - setup at SS at 909 ps
     - no negative slack
     - +21.5 ps
     - +96.6 ps
     - release-1.2; release-2.0
   * - hold, both modes, SS, TT, FF, both grades
     - at least +5 ps
     - +10.8 ps (func, FF)
     - +11.0 ps (func and shift, FF)
     - release-1.2; release-2.0
   * - port paths at SS at 833 ps
     - met; release 1.2's ``tmpl`` inputs about -21.9 ps
     - ``tmpl`` -21.9, ``ref`` +11.5, ``blend_ready`` +10.1 ps
     - ``tmpl`` inputs +27.5, ``ref`` inputs +32.6, ``blend_ready`` +39.3 ps (GPMR integration notes, Port budgets)
     - grade-1; release-2.0
   * - ``clk`` mean insertion at the registers, SS
     - at most 300 ps at the tree stage
     - 284.0 ps (tree stage), 274.9 ps (extracted), 253.6 ps (sign-off)
     - 283.7 ps (tree stage), 270.6 ps (extracted), 249.5 ps (sign-off)
     - cts-6, route-4, release-1.2; grade-2, release-2.0
   * - spread at the registers, SS
     - at most 58 ps
     - 39.1 ps (tree stage), 46.5 ps (extracted)
     - 44.1 ps (tree stage), 50.6 ps (extracted)
     - cts-6, route-4; grade-2
   * - ``clk`` and ``ctl_clk`` ending together, SS, TT, FF
     - within 10 ps in sign-off
     - +4.9, +0.3, -2.8 ps
     - +5.6, +0.7, -2.1 ps (``ctl_clk`` less ``clk``)
     - release-1.2; release-2.0
   * - SLVT share
     - at most 25%, 20% planned
     - 9.9%
     - 10.5%
     - release-1.2; release-2.0
   * - IR drop (estimate)
     - within 2.5% at both grades
     - 1.27%
     - 1.36% at 833 ps, 1.27% at 909 ps
     - release-1.2; release-2.0
   * - power and leakage at TT (estimates)
     - recorded beside release 1.2's
     - 127.1 mW, clock tree 4.71 mW; leakage 3.20 mW (1)
     - 135.2 mW at 833 ps and 127.4 mW at 909 ps; leakage 3.21 mW
     - release-1.2, grade-1; release-2.0
   * - cells
     - recorded
     - 58,123 routed
     - 59,355 routed
     - release-1.2; release-2.0
   * - Liberty views against flat timing
     - within +5 / -30 ps at SS, TT and FF
     - -20.2 to -1.2 ps over 78 timed pairs
     - -20.1 to -1.5 ps over 78 timed pairs
     - release-1.2; release-2.0
   * - DRC beyond the sample
     - four more seeds on the new database
     - five draws on release 1.1's database
     - four more seeds passed, no marker outside the stock rules, about 174 distinct windows of 504 (estimate)
     - drc-seeds; drc-seeds-2
   * - pin table, LEF outline and pins
     - equal to release 1.2's
     - .
     - equal: 491 pin-table rows, the abstract's SIZE 272.592 BY 170.37 and its 493 pins (``scripts/compare_views.py``, against release 1.2 rebuilt for grade-1)
     - release-2.0

(1) ``scripts/leakage.tcl`` on release 1.2's database rebuilt for run grade-1, which gives 3.21 mW on release 2.0's database, as sign-off does (runs/release-2.0.rst).

The frozen RTL gives 55,224 cells after synthesis, the same netlist at 833 ps as at 909 ps, because the mapping script maps for the least delay and has no delay target (run grade-2). Clock-gate clones, the tree's buffers, 677 hold buffers from the clock-tree stage, the route stage's repairs and the ECO bring the routed block to 59,355 (run release-2.0).

Release 1.2
-----------

Release 1.2 is commit 59ec828. A clean clone's ``make signoff`` gave ``SIGNOFF PASS gpmr: 29 passed``, and its summary gave ``7 passed, 0 failed``: the sign-off step and the floorplan, SLVT share, withdrawn-macro, four-state, scan and view checks (run release-1.2). It changes the ECO stage, the hand-off views and the checks after them, and nothing before the ECO, so its routed database is release 1.1's.

The ECO reads the routed parasitics before the constraints, so the port reference register is the one that sign-off chooses, and its margins are the targets plus 1 ps (run eco-10). The ECO and sign-off then agree within 0.4 ps on the worst setup and hold paths. The Liberty views carry the block's derated checks and come as a late and an early model for each corner, and the view check times a test top flat and by the views at SS, TT and FF (run views-1).

Figures of run release-1.2 (runs/release-1.2.rst, from its sign-off report):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.2 (909 ps)
   * - verdict
     - ``SIGNOFF PASS gpmr: 29 passed``; ``7 passed, 0 failed``
   * - setup, func, SS / TT / FF
     - +21.5 / +157.2 / +213.4 ps
   * - hold, func, SS / TT / FF
     - +23.8 / +16.6 / +10.8 ps
   * - hold, shift, SS / TT / FF
     - +23.8 / +16.6 / +11.0 ps
   * - ``clk`` mean register arrival, SS
     - 253.6 ps
   * - ``ctl_clk`` less ``clk``, SS / TT / FF
     - +4.9 / +0.3 / -2.8 ps
   * - clock skew (sign-off's figure)
     - 47.4 ps
   * - clock-pin slew at TT
     - 40.6 ps
   * - power at TT on the workload (estimate)
     - 127.1 mW, 4.71 mW in the clock tree
   * - static IR drop, VDD (estimate)
     - 1.27%
   * - cells, routed
     - 58,123
   * - SLVT share
     - 9.9%
   * - signal wire
     - 495,026 um
   * - Liberty views less flat timing (view check)
     - 78 timed pairs, -20.2 to -3.0 ps at SS, -16.0 to -2.1 ps at TT and -12.5 to -1.2 ps at FF

The worst setup path at SS is ``cost_a[20]_reg`` to ``u_sort_net.g_part[0].layer3[87]_reg``, and the worst hold path at FF is ``ref_tdata[86]`` to ``u_ref_skid.entry[86]_reg``. DRC beyond the deck's own draw was not run on this database, since the four extra seeds ran on release 1.1's, whose routing this release keeps apart from the ECO's cells.

Release 1.1
-----------

Release 1.1 is commit 2a8d6e0. A clean clone's ``make signoff`` gave ``SIGNOFF PASS gpmr: 29 passed`` in 1 h 48 min at eight threads, and its summary gave ``6 passed, 0 failed``: the sign-off step and the floorplan, SLVT share, withdrawn-macro, four-state and scan checks (run release-1.1). It changes the clock tree stage, the route and ECO stages' reports and the ECO's trigger and control-tree trim, and nothing before the clock tree, so its placed database is release 1.0's.

The clock trees were rebuilt from the stage figures (``flow/clock_trunk.tcl``, runs tree-stages, tree-candidates and cts-6): a root buffer at the pin, a centre buffer, two four-way levels of equal depth on M6 and M7, region drivers that drive their gates, sized to balance the branches and to set the macros' lead, and a control tree beside the core trunk through buffers of the same cells.

Figures of run release-1.1 (runs/release-1.1.rst, from its sign-off report), beside release 1.0's from the same record:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func, SS / TT / FF
     - +18.6 / +158.0 / +208.0 ps
     - +11.3 / +161.3 / +214.1 ps
   * - hold, func, SS / TT / FF
     - +21.6 / +17.1 / +9.6 ps
     - +15.2 / +10.9 / +3.4 ps
   * - hold, shift, SS / TT / FF
     - +5.6 / +3.6 / +1.5 ps
     - +16.6 / +10.9 / +3.5 ps
   * - ``clk`` mean register arrival, SS
     - 321.3 ps
     - 253.6 ps
   * - ``ctl_clk`` mean register arrival, SS
     - 348.5 ps
     - 258.5 ps
   * - ``ctl_clk`` less ``clk``, SS / TT / FF
     - +27.2 / +16.0 / +7.6 ps
     - +4.9 / +0.3 / -2.8 ps
   * - clock skew (sign-off's figure)
     - 105.6 ps
     - 47.4 ps
   * - clock-pin slew at TT
     - 39.4 ps
     - 40.6 ps
   * - power at TT on the workload (estimate)
     - 129.3 mW, 6.81 mW in the clock tree
     - 127.1 mW, 4.71 mW in the clock tree
   * - static IR drop, VDD (estimate)
     - 1.27%
     - 1.27%
   * - cells, routed
     - 58,873
     - 58,049
   * - signal wire
     - 498,874 um
     - 494,711 um

Two of the release's own targets were missed. Setup at SS fell from +18.6 to +11.3 ps (worst path ``u_split_eval.head_a_left_reg`` to ``cost_a[117]_reg``), and hold at FF is +3.4 ps against the +5 ps aim (``syn_data[1]`` to ``u_selector.syntax[1]_reg``, an input port path). The ECO had repaired both on the flow's own extraction, which read these paths about 6 ps better than sign-off's, and runs eco-8 and eco-9 raised its margins for release 1.2. Release 1.1's Liberty views read more slack at the boundary than the block's own timing (run views-1).

Release 1.0
-----------

Release 1.0 is commit dace6af, the frozen RTL of commit 834ab0d with the flow, the constraints of both modes and the sign-off configuration. A clean clone of commit d9b0581, brought to dace6af before it reached the sign-off step (the two differ only in ``runs/signoff.csv``), gave ``SIGNOFF PASS gpmr: 29 passed``, with the sign-off step and the floorplan, SLVT share, withdrawn-macro, four-state and scan checks passing, and ``signoff run signoff/gpmr.toml --release`` on the working build's database gave the same verdict with nothing open (run release-1.0). Its route and ECO summaries equal those of the working build, so its figures are those of run signoff-5 at commit d9b0581.

Trial synthesis of commit 771e1ce gave 55,978 cells at six lanes, 57,700 at eight and 66,197 at twelve (``make synth LANES=N``), so six lanes lie nearest the planned 48,000. The count stays above the plan because the ranking, sorting and lane logic came out larger than estimated, and because synthesis maps for delay.

The first full pass missed setup at SS by 248 ps, because the sorting network and the ranking logic were placed on both sides of the edge-cost columns and their nets detoured above them (run route-2). The edge-cost columns were moved against the window cluster and the east edge, and the 67 um channel between them holds the whole rank pipeline with no macro between its stages (run fp-south, design review table, F1 to F5). Macros in a column stand one M4 pitch apart. The route stage repairs setup on the global routes without buffer removal (GRT-0229, run route-2). The ECO stage swaps threshold voltages first and resizes with an incremental detailed route only when misses remain, and it routes afresh every net whose wire the router had cut on the net's own pin (run eco-4).

Figures of release 1.0 (runs/signoff-5.rst and runs/release-1.0.rst; the timing, tree and wire figures of the table under Release 1.1 come from runs/release-1.1.rst):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.0 (909 ps)
   * - verdict
     - ``SIGNOFF PASS gpmr: 29 passed``; the five own checks passed
   * - setup, func, SS / TT / FF
     - +18.6 / +158 / +208 ps
   * - hold, worst
     - +1.5 ps (shift, FF)
   * - static IR drop, VDD (estimate)
     - 1.27% (8.9 mV)
   * - power at TT on the workload (estimate)
     - 129.3 mW
   * - cells, synthesized / routed
     - 55,224 / 58,873
   * - cell area, routed
     - 8,386.4 um2
   * - SLVT share
     - 9.8% of 58,873 cells (run own-checks-2)
   * - DRC
     - passes on the deck's draw of 101 of 504 windows; 60,573 markers in 16 rules that stock blocks break too

The core tree's insertion delay at the tree stage was 385 ps at SS, 42% of the period (run cts-5), which release 1.1's tree took to 284 ps. No limit applies to it.

Building a release
------------------

Each release is built from its own commit with ``make signoff``, which runs the flow to the views, the sign-off command and the project's own checks.

Releases 3.1, 3.0 and 2.0: Build one with ``git checkout b60c41a``, ``git checkout 0c362aa`` or ``git checkout 0793ac8`` and ``make signoff``.

Releases 1.2, 1.1 and 1.0: Their checkouts do not have the 1.2 GHz grade's limits file, which the sign-off command's lock check asks for now that the specification's lock holds it. To build one, check it out with a ``build`` folder of its own, copy ``signoff/gpmr_1200.limits.toml`` from this branch into its ``signoff/`` folder, and run ``make signoff``; it signs off the 1.1 GHz grade alone.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - Commit
     - Grades it signs off
   * - 3.0
     - 0c362aa
     - ``gpmr`` (909 ps) and ``gpmr_1200`` (833 ps)
   * - 2.0
     - 0793ac8
     - ``gpmr`` (909 ps) and ``gpmr_1200`` (833 ps)
   * - 1.2
     - 59ec828
     - ``gpmr`` (909 ps)
   * - 1.1
     - 2a8d6e0
     - ``gpmr`` (909 ps)
   * - 1.0
     - dace6af
     - ``gpmr`` (909 ps)
