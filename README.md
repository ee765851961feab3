# GPMR

GPMR is the geometric-partition merge-candidate template reorderer of an 8K video decoder. For every coding unit in geometric partitioning mode it interpolates the reference templates of up to eight uni-prediction merge candidates, costs them against the unit's reconstructed template, ranks the 64 split modes by their best pair of distinct candidates, and answers each signaled split and merge index with the two candidates' motion for the blender. It is one flat block, `gpmr`, on ASAP7 with 24 SRAM macros, built with six interpolation lanes, and it comes in two speed grades from one routed database and one GDS: 1.1 GHz (level `gpmr`, core clock 909 ps) and 1.2 GHz (level `gpmr_1200`, core clock 833 ps). The database is closed at 833 ps and signed off at both.

| Routed layout | Cells by unit |
|---|---|
| ![routed layout, run release-2.0](runs/final-6.png) | ![routed cells coloured by unit, run release-2.0](runs/units-2.png) |

Both pictures are the routed database of release 2.0 (the clean clone's final stage, run release-2.0; the working build of d0a4a6b drew the same pictures). The left one (`flow/routed_image.py`) shows the L-shaped die with the entropy decoder's notch at the northeast, the sixteen window banks and two template stores in four columns at the west, and the four edge-cost stores in two columns under the notch. Cell outlines, fillers included, are grey and hide the wires between the rows. Over the macros the signal wires show, from M2 (light) to M7 (dark), with the M9 supply straps in yellow. The right one (`flow/unit_image.py`) colours each standard cell by the unit that it belongs to, or for the flattened logic cells, by the unit of the nearest register or macro that it feeds, and outlines the macros. The data flow reads from west to east: the window loader and window read between the bank columns, the lanes east of the banks under the notch, the prefix accumulator beside the edge-cost stores, and the split evaluator and sort network in the channel between those stores, with split rank in the southwest and the selector and control beside the result and candidate stores in the south. Both are written by `make views` under `build/flow/final/`.

## Status

The block is signed off at both grades. Release 2.0 is commit 0793ac8: `make signoff` from a clean clone, from an empty build folder, gave `SIGNOFF PASS` for `gpmr` (909 ps) and for `gpmr_1200` (833 ps) on the same database, with 29 checks passed each in both modes at SS, TT and FF, and every one of the project's seven own checks passed, the grades check and the view check among them (run release-2.0). The RTL is release 1.2's (frozen at commit 834ab0d), as are the outline, the pins, the macros and their placement, the modes, the port budgets, the cycle figures and the 1.1 GHz grade's limits; the 1.2 GHz grade's limits file is new and differs only in the core and control periods and the reset bound. The flow closes at 833 ps from synthesis on, with release 1.2's settings and two script changes (the route stage reads its constraints again on wires, and the ECO buffers any input pin that meets logic without a buffer): the mapping gave release 1.2's netlist, the placement and the tree stage met at 833 ps, global route's repair took -54.8 ps to met, and the ECO's SLVT swaps and repair left +20.6 ps at SS in sign-off with 10.5% SLVT (runs/grade-2.rst). No RTL change and no pipeline stage was needed. Release 1.2's routed database, timed at 833 ps, is in runs/grade-1.rst.

The figures below come from run release-2.0 at commit 0793ac8; the working build of commit d0a4a6b (the same build inputs) gave the same sign-off figures (run signoff-11). Later commits add run records, documents and analysis scripts, and change no input of the build.

## Targets and results

Figures come from the runs named, at the commit given. Runs are listed in `runs/runs.csv` and the runs that decided something have a record in `runs/`. Power and IR drop rest on the SRAMs' typical-only models and are estimates, as is every timing figure of a path through a macro.

| Target | Specification | 1.2 GHz grade (`gpmr_1200`, 833 ps) | 1.1 GHz grade (`gpmr`, 909 ps) | Run, commit |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS gpmr_1200: 29 passed` | `SIGNOFF PASS gpmr: 29 passed` | release-2.0, 0793ac8 |
| setup, func, SS, 5% OCV | no negative slack; release aim at least +10 ps at 833 ps | +20.6 ps | +96.6 ps | release-2.0, 0793ac8 |
| setup, func, TT and FF | no negative slack | +105.2 ps at TT, +147.1 ps at FF | +181.2 ps at TT, +223.1 ps at FF | release-2.0, 0793ac8 |
| hold, func, SS, TT, FF | no negative slack; release aim at least +5 ps | +20.9, +17.2, +11.0 ps | the same | release-2.0, 0793ac8 |
| hold, shift, SS, TT, FF | no negative slack; release aim at least +5 ps | +20.6, +17.2, +11.0 ps | the same | release-2.0, 0793ac8 |
| shift mode, 100 MHz | no negative slack | setup +821.3 ps at SS, on the resets' 833 ps bound, which binds before the 10 ns shift paths; hold met | setup +897.3 ps at SS, on the 909 ps bound | release-2.0, 0793ac8 |
| port budgets | the specification's per interface, in ps | met in both modes | met in both modes | release-2.0, 0793ac8 |
| clock skew at port registers | within 5% of the period | 20.1 ps (limit 41.7 ps) | 20.1 ps (limit 45.5 ps) | release-2.0, 0793ac8 |
| clock-pin slew at TT | at most 60 ps | 42.5 ps | 42.5 ps | release-2.0, 0793ac8 |
| slew, capacitance, fanout; port buffers | Liberty's and the SDC's limits; a buffer at each switching port | met at SS, TT and FF; present at every port | the same | release-2.0, 0793ac8 |
| cell count | about 48,000 (ceiling 96,000) | 55,224 after synthesis, 59,355 routed | the same database | release-2.0, 0793ac8 |
| lanes | 6 to 12, nearest 48,000 cells | 6 | 6 | trial synthesis, see below |
| SLVT share (own check) | at most 25% of cells, 20% planned | 10.5% (6,229 of 59,355) | the same database | release-2.0, 0793ac8 |
| static IR drop (estimate) | at most 2.5% a rail | 1.36% (9.6 mV) | 1.27% (8.9 mV) | release-2.0, 0793ac8 |
| power at TT on the workload (estimate) | recorded | 135.2 mW: 120.0 in the SRAMs, 5.35 in the clock tree, 3.21 leakage | 127.4 mW: 113.4 in the SRAMs, 4.90 in the clock tree, 3.21 leakage | release-2.0, 0793ac8 |
| DRC | no error beyond a stock block's | passes, no router marker; four more seeded draws of 101 windows passed on the same database (drc-seeds-2) | the same GDS | release-2.0, 0793ac8 |
| LVS | every pin and port on its net | passes (no device extraction in this kit) | the same | release-2.0, 0793ac8 |
| routing layers and rules | signals on M2 to M7, the router's rules | passes | the same | release-2.0, 0793ac8 |
| equivalence, RTL against netlist | proved | passes, with scan_en at 0 | the same | release-2.0, 0793ac8 |
| gate simulation | every bench run on both netlists | passes at 833 ps | passes at 909 ps | release-2.0, 0793ac8 |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | the same | release-2.0, 0793ac8 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% (17 of 20) | the same | release-2.0, 0793ac8 |
| 64x64 unit period x lanes (unit64_cycles) | at most 5760 | 704 x 6 = 4224 | 704 x 6 = 4224 | release-2.0 (goals), 0793ac8 |
| select latency (select_cycles) | at most 5 cycles | 4 | 4 | release-2.0 (goals), 0793ac8 |
| window read (window_read_cycles) | 1 cycle | 1 | 1 | release-2.0 (goals), 0793ac8 |
| die outline | 46,400 to 46,450 um2 | 46,441 um2, frozen | the same | release-2.0, 0793ac8 |
| scan chains | eight, balanced, flushed | 1,085 to 1,086 flops each; the shift simulation of the final netlist passes | the same | release-2.0, 0793ac8 |
| four-state check | no unknown control output after reset | passes | the same | release-2.0, 0793ac8 |
| Liberty views against flat timing of a test top | at most 5 ps more slack, at most 30 ps less, every interface | -20.1 to 0.0 ps over 84 pairs at SS, TT and FF (timed at 833 ps) | the same views | release-2.0, 0793ac8 |
| withdrawn macro | no instance of fakeram_256x64 | none in the kit copy, netlists, DEF or views | the same | release-2.0, 0793ac8 |

### Release targets

Release 2.0's own targets, beside release 1.2's figures at 909 ps.

| Target | Aim | Release 1.2 (909 ps) | Release 2.0 | Runs |
|---|---|---|---|---|
| setup at SS at 833 ps | at least +10 ps | -54.5 ps, 891 endpoints below +10 ps (grade-1) | +20.6 ps | grade-1; release-2.0, 0793ac8 |
| setup at SS at 909 ps | no negative slack | +21.5 ps | +96.6 ps | release-1.2; release-2.0, 0793ac8 |
| hold, both modes, SS, TT, FF, both grades | at least +5 ps | +10.8 ps (func, FF) | +11.0 ps (func and shift, FF) | release-2.0, 0793ac8 |
| port paths at SS, 833 ps | met; release 1.2's `tmpl` inputs about -21.9 ps | at 833 ps: `tmpl` -21.9, `ref` +11.5, `blend_ready` +10.1 ps (grade-1) | `tmpl` inputs +27.5, `ref` inputs +32.6, `blend_ready` +39.3 ps | release-2.0, 0793ac8 |
| `clk` mean insertion at the registers, SS | at most 300 ps at the tree stage | 284.0 ps (tree stage), 274.9 ps (extracted), 253.6 ps (sign-off) | 283.7 ps (tree stage), 270.6 ps (extracted), 249.5 ps (sign-off) | grade-2; release-2.0, 0793ac8 |
| spread at the registers, SS | at most 58 ps | 39.1 ps (tree stage), 46.5 ps (extracted) | 44.1 ps (tree stage), 50.6 ps (extracted) | grade-2 |
| `clk` and `ctl_clk` ending together, SS, TT, FF | within 10 ps in sign-off | +4.9, +0.3, -2.8 ps | +5.6, +0.7, -2.1 ps (`ctl_clk` less `clk`) | release-2.0, 0793ac8 |
| SLVT share | at most 25%, 20% planned | 9.9% | 10.5% | release-2.0, 0793ac8 |
| IR drop | within 2.5% at both grades | 1.27% | 1.36% at 833 ps, 1.27% at 909 ps | release-2.0, 0793ac8 |
| power and leakage at TT (estimates) | recorded beside release 1.2's | 127.1 mW, clock tree 4.71 mW; leakage 3.20 mW (`scripts/leakage.tcl` on its rebuilt database, which gives 3.21 mW on release 2.0's) | 135.2 mW at 833 ps and 127.4 mW at 909 ps; leakage 3.21 mW | release-2.0, 0793ac8 |
| cells | recorded | 58,123 routed | 59,355 routed | release-2.0, 0793ac8 |
| Liberty views against flat timing | within +5 / -30 ps at SS, TT and FF | -20.2 to -1.2 ps | -20.1 to 0.0 ps | release-2.0, 0793ac8 |
| DRC beyond the sample | four more seeds on the new database | five draws on release 1.1's database | four more seeds passed, no marker outside the stock rules, about 174 distinct windows of 504 (estimate) | drc-seeds-2 |
| pin table, LEF outline and pins | equal to release 1.2's | . | equal: 491 pin-table rows, the abstract's SIZE 272.592 BY 170.37 and its 493 pins (`scripts/compare_views.py`, against release 1.2 rebuilt for grade-1) | release-2.0, 0793ac8 |

Trial synthesis of commit 771e1ce gave 55,978 cells at six lanes, 57,700 at eight and 66,197 at twelve (`make synth LANES=N`), so six lanes lie nearest the planned 48,000. The count stays above the plan because the ranking, sorting and lane logic came out larger than estimated, and because synthesis maps for delay. The frozen RTL gives 55,224 cells after synthesis, the same netlist at 833 ps as at 909 ps (the mapping script maps for the least delay and has no delay target, runs/grade-2.rst). Clock-gate clones, the tree's buffers, 677 hold buffers from the clock-tree stage, the route stage's repairs and the ECO bring the routed block to 59,355 (run release-2.0).

## RTL freeze

The RTL is frozen at commit 834ab0d. Later RTL changes need a reason from a report, a review finding or a failing test. The two last changes came from clock-tree reports, each removing `blend_ready` from deep logic ahead of a blend-buffer clock-gate enable (runs/route-1.rst, runs/cts-4.rst). The 1.2 GHz grade needed none: every path class closed by placement, the repairs and threshold voltage (runs/grade-2.rst).

The outline is frozen with the RTL. It was sized from the frozen netlist at the specification's 52% utilization (7,059 um2 of standard cells after synthesis, 55,224 cells, and 13,154 um2 of macros), and since release 2.0 the floorplan takes the die and core polygons below as fixed figures (`flow/settings/floorplan.tcl`), so that a new mapping moves only the utilization. The floorplan check judges both polygons against these figures (design review G1).

| Item | Value |
|---|---|
| die polygon (um) | (0, 0), (272.592, 0), (272.592, 102.330), (177.174, 102.330), (177.174, 170.370), (0, 170.370) |
| core polygon (um) | (1.080, 1.080), (271.512, 1.080), (271.512, 101.250), (176.094, 101.250), (176.094, 169.290), (1.080, 169.290) |
| bounding box | 272.592 x 170.370 um, 46,441 um2 |
| die area, less the notch | 39,949 um2 |
| core area | 38,997 um2; 54.3% filled after placement and 55.6% routed in release 2.0 |

## Floorplan and closure

The first full pass missed setup at SS by 248 ps, because the sorting network and the ranking logic were placed on both sides of the edge-cost columns and their nets detoured above them (runs/route-2.rst). The edge-cost columns now stand against the window cluster and against the east edge, and the 67 um channel between them holds the whole rank pipeline with no macro between its stages (runs/fp-south.rst). Macros in a column stand one M4 pitch apart. The route stage repairs setup on the global routes without buffer removal (GRT-0229, runs/route-2.rst). The ECO stage swaps threshold voltages first and resizes with an incremental detailed route only when misses remain, and it routes afresh every net whose wire the router had cut on the net's own pin (runs/eco-4.rst). A floorplan review is in the design review table (F1 to F5).

Clock trees (release 1.1): a root buffer at the pin, a centre buffer, two four-way levels of equal depth on M6 and M7, region drivers that drive their gates, sized to balance the branches and to set the macros' lead, and a control tree beside the core trunk through buffers of the same cells (`flow/clock_trunk.tcl`, runs/tree-stages.rst, runs/tree-candidates.rst, runs/cts-5.rst).

ECO and views (release 1.2): the ECO reads the routed parasitics before the constraints, so the port reference register is the one sign-off chooses (runs/eco-10.rst); the views carry the block's derated checks and an early model, and the view check proves them against flat timing of a test top (runs/views-1.rst).

The 1.2 GHz grade (release 2.0). Release 1.2's routed database timed at 833 ps was counted by clock group and path class first (runs/grade-1.rst, design review G4), and the closure plan followed from it: synthesis, placement and the repairs at 833 ps, threshold voltage in the ECO, and the RTL only for a class that those could not close. The constraints of each mode take the core period and the reset bound from `CORE_PERIOD_PS`, which each sign-off configuration sets (G3). The route stage now reads the constraints again on the global routes and after extraction, so its repairs count the port delays from the register that sign-off chooses. The port paths that release 1.2's database misses at 833 ps closed in placement and its repairs (G2): the template inputs end at +27.5 ps in sign-off. One sign-off of the first 833 ps database failed on `scan_in[5]`, which met its chain's first flop with no buffer (placement's `buffer_ports` skips the unloaded scan inputs, and the repairs had buffered the other chains' longer wires): the ECO now puts a buffer beside every input pin whose net meets logic without one (runs/grade-2.rst).

## What is closed and what is open

Closed: every limit of the specification at both grades, in `make signoff` from a clean clone (run release-2.0, and before it release-1.2, release-1.1 and release-1.0); release 2.0's targets of setup (+20.6 ps at SS at 833 ps against the +10 ps aim) and hold (at least +11.0 ps in both modes at every corner), with release 1.1's clock-tree targets kept at 833 ps; the timing of release 1.2's database at 833 ps by clock group and class (runs/grade-1.rst); one SDC per mode for both grades, the grades' configurations and their own check (`scripts/check_grades.py`), in CI and in `make signoff`; the frozen outline as fixed figures, judged by the floorplan check; the route stage's port reference register chosen on wires (release 1.2's open item); Liberty views that read no more slack than flat timing of a test top at SS, TT and FF, and the SDC views of both modes at both grades; the specification, interface description, design review table (G1 to G4 added) and integration notes, the latter with release 2.0's port slack at both grades, insertion delays and views; the reference model and its cases; the RTL of every unit at six lanes, frozen; the self-checking testbench (locked with the limits), run at 833 ps and at 909 ps; the project's own checks on the routed design, each seen to reject a bad input (`make check-bad-inputs`, ten bad inputs); coverage and mutants in CI.

Open: no sign-off item is open at either grade, and `signoff/pending` is empty. Every target of release 2.0 is met (Release targets above), at both grades, from one database.

Weaknesses found on the way and not settled: the clock gates take 26 to 52 ps by their load and were not re-sized, since the spread at the registers stayed within its target at 833 ps (44.1 ps at the tree stage); window banks 4 to 6 lead the registers by about 30 ps at SS against the 40 ps aim. Four mutants survive the bench (5, 92, 102 and 109), and all four stay listed survivors. Mutant 5 is rejected by the prefix accumulator's unit test. Each of the other three was applied to a copy of the RTL with a shadow register on the original enable, and all ten bench runs passed on it; the register that the mutant reloads differed on many cycles but never on a cycle where its reader samples it (runs/signoff-2.rst). That no input sequence lets any of the three reach a port rests on reasoning about the readers' enables, not on a proof. `scan_en` is a balanced tree built at placement, eight buffers deep after the later repairs; sign-off holds it constant in both modes, so its transition is not timed. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows a draw. The views' checks are scalars, written at the largest transition that the views allow at a pin, and the resets' checks in the views are OpenSTA's, without derates (doc/integration.rst, View check). The view check runs at 833 ps alone; the views themselves do not depend on the period. The port buffers that the ECO adds are a repair of placement's `buffer_ports`, which skips the unloaded scan inputs; placement itself was left as it is so that the grade's database keeps its routing. The incremental detailed route of the ECO stage revisits the whole design in its first iterations.

## Release 2.0

Release 2.0 is commit 0793ac8, as built by run release-2.0, where a clean clone's `make signoff` gave `SIGNOFF PASS` for both `gpmr` and `gpmr_1200` and passed the project's seven own checks. One database and one GDS serve both grades. The hand-off to the decoder's top level is the restricted kit script (`flow/kit/restrict_kit.sh`), the constraints of both modes (with `CORE_PERIOD_PS` set to 909 or 833), the views that `make views` writes under `build/flow/views/` (GDS, L-shaped LEF abstract, final netlist, SPEF, a late and an early Liberty model at SS, TT and FF, the SDC of each mode at each grade, `gpmr_<mode>.sdc` at 909 ps and `gpmr_1200_<mode>.sdc` at 833 ps, and the pin table `gpmr_pins.csv`), and the integration notes (`doc/integration.rst`), whose figures are release 2.0's. Build it with `git checkout 0793ac8` and `make signoff`. The pin table and the LEF abstract's outline and pins equal release 1.2's (runs/release-2.0.rst, Pins and outline).

## Releases 1.2, 1.1 and 1.0

Their checkouts do not have the 1.2 GHz grade's limits file, which the sign-off command's lock check asks for now that the specification's lock holds it. To build one, check it out with a `build` folder of its own, copy `signoff/gpmr_1200.limits.toml` from this branch into its `signoff/` folder, and run `make signoff`; it signs off the 1.1 GHz grade alone.

- Release 1.2 is commit 59ec828 (run release-1.2): release 1.1's routed database with the ECO that chooses the port reference register on routed wires, and late and early Liberty views with the view check. Setup +21.5 ps at SS at 909 ps.
- Release 1.1 is commit 2a8d6e0 (run release-1.1): the clock trees built by `flow/clock_trunk.tcl`. Its Liberty views read more slack than the block has (runs/views-1.rst).
- Release 1.0 is commit dace6af (run release-1.0); its figures are in runs/signoff-5.rst and runs/release-1.0.rst.

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 (3.11 or later, for `tomllib`) and GNU make, and the ASAP7 platform of the installed OpenROAD flow scripts, of which the flow builds a restricted run-time copy under `build/`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-checks, the window-map and prefix-accumulator unit tests, the grades check, `signoff run signoff/gpmr.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/gpmr_1200.toml --only lock,design,bench` (the bench at 833 ps; coverage and mutants run at one grade, since the RTL and the bench are the same), the flow through placement at 833 ps, `signoff run --early` on the placed database at both grades, the floorplan, SLVT and withdrawn-macro checks, the four-state check and the scan shift simulation, and ends with a line of passed and failed steps. On a clean clone of commit 0793ac8 it printed `14 passed, 0 failed` in 14 minutes at seven threads, beside other runs.

| Command | Result |
|---|---|
| `make place` | restricted kit, synthesis, floorplan, power grid, scan flops and placement under `build/flow/`, at `CORE_PERIOD_PS` (833 unless given) |
| `make views` | clock tree, routing, ECO, fill and GDS, and the hand-off views (GDS, LEF, netlist, SPEF, late and early Liberty at SS, TT and FF, SDC of each mode at each grade, pin table) and the two pictures |
| `make signoff` | the flow to the views, `signoff run` in full for `signoff/gpmr.toml` and `signoff/gpmr_1200.toml` side by side, and the project's own checks on the routed design; it passes only on two SIGNOFF PASS verdicts and takes about two hours at eight threads, most of it in the two detailed routes |
| `make timing-classes` | setup and hold by clock group and path class at SS, TT and FF in both modes on a routed database (`CLASSES_ODB`, `CLASSES_SPEF`, `CORE_PERIOD_PS`), as in runs/grade-1.rst |
| `make view-check` | the Liberty views against flat timing of a test top at SS, TT and FF |
| `make check-bad-inputs` | each of the project's own checks on a planted bad input, which it must reject |
| `make synth LANES=8` | a trial synthesis at another lane count under `build/flow/lanes8/` |
| `make test-window-map`, `make test-prefix-accum` | the window-bank mapping test and the prefix accumulator's unit test |
| `make xcheck`, `make scan-sim` | the four-state check and the scan shift simulation |
| `python3 scripts/check_grades.py` | the two grades' configurations and design descriptions against each other and their limits |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

## Documents

The specification (`doc/specification.rst`), the interface description (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.
