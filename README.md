# GPMR

GPMR is the geometric-partition merge-candidate template reorderer of an 8K video decoder. For every coding unit in geometric partitioning mode it interpolates the reference templates of up to eight uni-prediction merge candidates, costs them against the unit's reconstructed template, ranks the 64 split modes by their best pair of distinct candidates, and answers each signaled split and merge index with the two candidates' motion for the blender. It is one flat block, `gpmr`, on ASAP7 at 1.1 GHz with 24 SRAM macros, built with six interpolation lanes.

| Routed layout | Cells by unit |
|---|---|
| ![routed layout, run release-1.2](runs/final-5.png) | ![routed cells coloured by unit, run release-1.2](runs/units-1.png) |

Both pictures are the routed database of release 1.2 (the clean clone's final stage, run release-1.2), which has release 1.1's placement and routing with the release 1.2 ECO. The left one (`flow/routed_image.py`) shows the L-shaped die with the entropy decoder's notch at the northeast, the sixteen window banks and two template stores in four columns at the west, and the four edge-cost stores in two columns under the notch. Cell outlines, fillers included, are grey and hide the wires between the rows. Over the macros the signal wires show, from M2 (light) to M7 (dark), with the M9 supply straps in yellow. The right one (`flow/unit_image.py`) colours each standard cell by the unit that it belongs to, or for the flattened logic cells, by the unit of the nearest register or macro that it feeds, and outlines the macros. The data flow reads from west to east: the window loader and window read between the bank columns, the lanes east of the banks under the notch, the prefix accumulator beside the edge-cost stores, and the split evaluator and sort network in the channel between those stores, with split rank in the southwest and the selector and control beside the result and candidate stores in the south. Both are written by `make views` under `build/flow/final/`.

## Status

The block is signed off. Release 1.2 is commit 59ec828: `make signoff` from a clean clone, from an empty build folder, gave `SIGNOFF PASS` with 29 checks passed in both modes at SS, TT and FF, and every one of the project's seven own checks passed, the view check among them (run release-1.2). It keeps release 1.1's RTL (frozen at commit 834ab0d), outline, macro placement, pin edges, limits, placement, clock trees and routing, and changes the ECO and the hand-off views. The ECO chooses the port reference register on routed wires, as sign-off does, so its timing agrees with sign-off and its margins are the targets plus 1 ps (runs/eco-10.rst). The Liberty views carry the block's derated checks and come as a late and an early model for each corner, and a test top timed flat and by the views shows that they read at most 20.2 ps less slack than the block has and never more (runs/views-1.rst). `signoff/pending` is empty. The figures below come from run release-1.2 at commit 59ec828; the working build of the same commit at six threads gave the same sign-off figures (runs eco-10, signoff-9). Later commits add run records, documents and the script behind run views-1 (`scripts/view_terms.tcl`), and change no input of the build.

## Targets and results

Figures come from the runs named, at the commit given. Runs are listed in `runs/runs.csv` and the runs that decided something have a record in `runs/`. Power and IR drop rest on the SRAMs' typical-only models and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| setup, func, SS, 909 ps, 5% OCV | no negative slack | +21.5 ps | release-1.2, 59ec828 |
| setup, func, TT and FF | no negative slack | +157.2 ps at TT, +213.4 ps at FF | release-1.2, 59ec828 |
| hold, func, SS, TT, FF | no negative slack | +23.8, +16.6, +10.8 ps | release-1.2, 59ec828 |
| hold, shift, SS, TT, FF | no negative slack | +23.8, +16.6, +11.0 ps | release-1.2, 59ec828 |
| shift mode, 100 MHz | no negative slack | setup +4.66 ns at SS, hold met | release-1.2, 59ec828 |
| port budgets | the specification's per interface | met in both modes | release-1.2, 59ec828 |
| clock skew at port registers | within 5% of the period (45.5 ps) | 23.1 ps | release-1.2, 59ec828 |
| clock-pin slew at TT | at most 60 ps | 40.6 ps | release-1.2, 59ec828 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at SS, TT and FF | release-1.2, 59ec828 |
| port buffers | a buffer at each switching port | present at every port | release-1.2, 59ec828 |
| cell count | about 48,000 (ceiling 96,000) | 55,224 after synthesis, 58,123 routed | release-1.2, 59ec828 |
| lanes | 6 to 12, nearest 48,000 cells | 6 | trial synthesis, see below |
| SLVT share | at most 25% of cells | 9.9% routed | release-1.2, 59ec828 |
| static IR drop (estimate) | at most 2.5% a rail | VDD 1.27% (8.9 mV) | release-1.2, 59ec828 |
| power on the workload (estimate) | recorded | 127.1 mW at TT, 113.4 mW in the SRAMs, 4.7 mW in the clock tree | release-1.2, 59ec828 |
| DRC | no error beyond a stock block's | passes in the deck's draw; four more seeded draws of 101 windows each passed on release 1.1's database; no router marker | release-1.2, 59ec828; drc-seeds, 2a8d6e0 |
| LVS | every pin and port on its net | passes (no device extraction in this kit) | release-1.2, 59ec828 |
| routing layers and rules | signals on M2 to M7, the router's rules | passes | release-1.2, 59ec828 |
| equivalence, RTL against netlist | proved | passes, with scan_en at 0 | release-1.2, 59ec828 |
| gate simulation | every bench run on both netlists | passes on the synthesized and the final netlist | release-1.2, 59ec828 |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | release-1.2, 59ec828 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% (17 of 20) | release-1.2, 59ec828 |
| 64x64 unit period x lanes (unit64_cycles) | at most 5760 | 704 x 6 = 4224 | release-1.2 (goals), 59ec828 |
| select latency (select_cycles) | at most 5 cycles | 4 | release-1.2 (goals), 59ec828 |
| window read (window_read_cycles) | 1 cycle | 1 | release-1.2 (goals), 59ec828 |
| die outline | 46,400 to 46,450 um2 | 46,441 um2, frozen | release-1.2, 59ec828 |
| scan chains | eight, balanced, flushed | 1,085 to 1,086 flops each; the shift simulation of the final netlist passes | release-1.2, 59ec828 |
| four-state check | no unknown control output after reset | passes | release-1.2, 59ec828 |
| Liberty views against flat timing of a test top | at most 5 ps more slack, at most 30 ps less, every interface | -20.2 to -1.2 ps at SS, TT and FF | release-1.2, 59ec828 |
| withdrawn macro | no instance of fakeram_256x64 | none in the kit copy, netlists, DEF or views | release-1.2, 59ec828 |

### Release targets

Release 1.2 kept release 1.1's tree targets and met the two that release 1.1's own build had missed, in its clean clone's sign-off.

| Target | Aim | Release 1.0 | Release 1.1 | Release 1.2 | Runs |
|---|---|---|---|---|---|
| setup at SS, with the SLVT share within its limit | at least +18.6 ps | +18.6 ps | +11.3 ps, missed | +21.5 ps, SLVT 9.9% | release-1.1, release-1.2 |
| hold, both modes, SS, TT, FF | at least +5 ps | +1.5 ps (shift, FF) | +3.4 ps (func, FF), missed | +10.8 ps (func, FF) | release-1.1, release-1.2 |
| ECO's timing against sign-off's | the gap found at its cause | . | hold at FF read 6.5 ps better by the ECO | within 0.4 ps | gap-1, eco-10 |
| Liberty views against flat timing of a test top | at most 5 ps more slack, at most 30 ps less | not run | up to 206.5 ps more (as bad input) | -20.2 to -1.2 ps | views-1, release-1.2 |
| `clk` mean insertion at the registers, SS, from the port's driving cell | at most 300 ps at the tree stage | 385.2 ps (tree stage), 321.3 ps (sign-off) | 284.0 ps (tree stage), 253.6 ps (sign-off) | 284.0 ps (tree stage), 274.9 ps (extracted, flow), 253.6 ps (sign-off) | cts-6, release-1.2 |
| spread at the registers, SS | at most 58 ps | 51.5 ps (tree stage), 58.3 ps (extracted) | 39.1 ps (tree stage), 46.5 ps (extracted) | 39.1 ps, 46.5 ps | cts-6, release-1.2 |
| `clk` and `ctl_clk` trees ending together, SS and FF | within 10 ps | +27.2 and +7.6 ps (sign-off) | +4.9 and -2.8 ps | +4.9 and -2.8 ps (+0.3 at TT) | release-1.2 |
| hold buffers of the tree stage | at most 958, by class | 958 | 628 | 628 (input port 382, macro input 67, other branch 82, scan 97) | cts-6 |
| clock-tree power at TT on the workload (estimate) | before and after | 6.81 mW | 4.71 mW | 4.71 mW | signoff-5, release-1.2 |
| DRC beyond the sample | four more seeds | 101 windows | five draws of 101 windows, about 174 distinct windows (estimate), no marker outside the stock rules | the deck's own draw | drc-seeds, release-1.2 |

The tree by part, at SS at the tree stage (runs/tree-stages.rst, runs/cts-6.rst):

| Part of the `clk` tree | Release 1.0 (cts-5) | Release 1.1 (cts-6) |
|---|---|---|
| SDC's driving cell and port wire | 57.4 ps, 85 um to a root buffer at the sinks' centre | 7.8 ps, root buffer at the pin |
| root buffer to the region drivers | root 49.5 ps, three builder levels of 38 ps, balance lines of 33 ps (59 ps on the mean register) | root and 89 um to the centre buffer 41 ps, centre and two four-way levels of 44 ps |
| region driver and region tree | 25 ps and two builder levels of 27 ps | 48 ps, the driver drives its gates |
| gate | 33.6 ps | 38.1 ps |
| buffers from port to gate | 7 to 10 | 5 to 6 |
| tree and region nets | 85 to 93% on M4 and M5 | 96% of the trunk on M6 and M7 |
| hold buffers of the tree stage | 958 | 628 |

Trial synthesis of commit 771e1ce gave 55,978 cells at six lanes, 57,700 at eight and 66,197 at twelve (`make synth LANES=N`), so six lanes lie nearest the planned 48,000. The count stays above the plan because the ranking, sorting and lane logic came out larger than estimated, and because synthesis maps for delay at 909 ps. The frozen RTL gives 55,224 cells after synthesis. Clock-gate clones, the tree's buffers, 628 hold buffers from the clock-tree stage, the route stage's repairs and the ECO bring the routed block to 58,123 (run release-1.2).

## RTL freeze

The RTL is frozen at commit 834ab0d. Later RTL changes need a reason from a report, a review finding or a failing test. The two last changes came from clock-tree reports, each removing `blend_ready` from deep logic ahead of a blend-buffer clock-gate enable (runs/route-1.rst, runs/cts-4.rst).

The frozen outline follows from the frozen netlist at the specification's 52% utilization: 7,059 um2 of standard cells after synthesis (55,224 cells) and 13,154 um2 of macros give a core target of 38,872 um2 (run place-7, `make floorplan`).

| Item | Value |
|---|---|
| die polygon (um) | (0, 0), (272.592, 0), (272.592, 102.330), (177.174, 102.330), (177.174, 170.370), (0, 170.370) |
| bounding box | 272.592 x 170.370 um, 46,441 um2 |
| die area, less the notch | 39,949 um2 |
| core area | 38,997 um2, 54.1% filled after placement |

## Floorplan and closure

The first full pass missed setup at SS by 248 ps, because the sorting network and the ranking logic were placed on both sides of the edge-cost columns and their nets detoured above them (runs/route-2.rst). The edge-cost columns now stand against the window cluster and against the east edge, and the 67 um channel between them holds the whole rank pipeline with no macro between its stages. At global route the same repair took setup from -41 ps to met, where the old floorplan went from -279 to -131 ps (runs/fp-south.rst). Macros in a column stand one M4 pitch apart, which removed the 16 router markers at their lowest pins. The route stage repairs setup on the global routes without buffer removal, whose undo made the router's usage counter wrap (GRT-0229, runs/route-2.rst). The ECO stage swaps threshold voltages first and resizes with an incremental detailed route only when misses remain, and it routes afresh every net whose wire the router had cut on the net's own pin, the cause of the DRT-1231 stops of earlier ECOs (runs/eco-4.rst). A floorplan review of the new plan is in the design review table (F1 to F5).

Clock trees (release 1.1). `flow/tree_stages.tcl` and `flow/clock_layers.py` report each tree by stage, with cell, fanout, wire, delay and routed layers; on release 1.0 they showed 57 ps of port wire to a root buffer 85 um from the pin, 59 ps of balance lines, two builder levels below each region driver, and trunk nets on M4 and M5 (runs/tree-stages.rst). The clock-tree stage now builds the core trunk itself (`flow/clock_trunk.tcl`): a root buffer at the pin, a centre buffer, two four-way levels of equal depth on M6 and M7, with the region drivers and the macros' clock buffers on the last level; region drivers drive their gates; the trunk's last level, the region drivers and the macro buffers are sized to balance the branches and to set the macros' lead; the control clock runs beside the core trunk through buffers of the same cells, so that both trees follow each other across corners. Nine candidate trees were judged at the tree stage and two at global route before a detailed route was spent (runs/tree-candidates.rst). No wider routing rule is used for the trunk: the kit's width table allows M6 and M7 wires of 0.032 um and then 0.16 um and up. The chains stay stitched by clock leaf (runs/cts-5.rst).

ECO and views (release 1.2). The port delays count from the register nearest the clock's mean arrival, chosen when the constraints are read. The ECO read them before any parasitics and so chose a register 6.5 ps late at FF, and repaired against hold figures 6.5 ps better than sign-off's at every clock input (run gap-1). It now reads the routed parasitics first and agrees with sign-off within 0.4 ps, so its margins are the targets plus 1 ps (runs/eco-10.rst). OpenSTA's timing model had no derates and one clock-to-output delay, the latest, for early and late paths; the views now carry the block's derated checks and an early model, and the view check proves them against flat timing of a test top (runs/views-1.rst).

## What is closed and what is open

Closed: every limit of the specification, in `make signoff` from a clean clone (release-1.2, and before it release-1.1 and release-1.0); release 1.2's targets of setup (+21.5 ps at SS) and hold (at least +10.8 ps in both modes at every corner) with release 1.1's clock-tree targets kept; the ECO's gap to sign-off, found and removed at its cause (runs/eco-10.rst); Liberty views that read no more slack than flat timing of a test top at SS, TT and FF, with the path-by-path causes of release 1.1's differences (runs/views-1.rst), and the view check in `make signoff` and in `make check-bad-inputs`; the DRC check run on four further seeds of release 1.1 (runs/drc-seeds.rst); a picture of the routed cells by unit; the specification, interface description, design review table and integration notes, the latter with release 1.2's insertion delays, port slack, views and view check; the reference model and its cases; the RTL of every unit at six lanes, frozen; the self-checking testbench (now locked with the limits) with its runs, the window-map test and the prefix accumulator's unit test; constraints for both modes; the flow from synthesis to the hand-off views, all in the Makefile; the project's own checks on the routed design, each seen to reject a bad input (`make check-bad-inputs`); coverage and mutants in CI.

Open: no target of release 1.2 is missed, and `signoff/pending` is empty. The route stage still reads its constraints before the parasitics, so its own hold repair on input ports counts from the register chosen without wires; the ECO repairs after it on the right one, and the route stage was left as it is so that release 1.2 keeps release 1.1's routing.

Weaknesses found on the way and not settled: the clock gates take 26 to 52 ps by their load (1 to 20 registers), the largest share of the spread, and were not re-sized; window banks 4 to 6 lead the registers by about 30 ps at SS against the 40 ps aim, with their buffers at the largest size. Four mutants survive the bench (5, 92, 102 and 109), and all four stay listed survivors. Mutant 5 is rejected by the prefix accumulator's unit test. Each of the other three was applied to a copy of the RTL with a shadow register on the original enable, and all ten bench runs passed on it; the register that the mutant reloads differed on many cycles but never on a cycle where its reader samples it (runs/signoff-2.rst). That no input sequence lets any of the three reach a port rests on reasoning about the readers' enables, not on a proof. `scan_en` is a balanced tree built at placement, nine buffers deep after the later repairs; sign-off holds it constant in both modes, so its transition is not timed. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows a draw (five draws so far). The views' checks are scalars, since OpenSTA's model has no transition axis for them, so they are written at the largest transition that the views allow at a pin, and a top with slower edges must add the difference as margin (doc/integration.rst, View check); the resets' checks in the views are OpenSTA's, without derates. The view check's flat timing joins the block's SPEF to the top's nets by script, because `read_spef -path` leaves the block's input-port wires out. The incremental detailed route of the ECO stage revisits the whole design in its first iterations.

## Release 1.2

Release 1.2 is commit 59ec828, as built by run release-1.2, where a clean clone's `make signoff` gave `SIGNOFF PASS` and passed the project's seven own checks. It changes the ECO stage, the hand-off views and the checks after them, and nothing before the ECO: the routed database is release 1.1's. The hand-off to the decoder's top level is the restricted kit script (`flow/kit/restrict_kit.sh`), the constraints of both modes, the views that `make views` writes under `build/flow/views/` (GDS, L-shaped LEF abstract, final netlist, SPEF, a late and an early Liberty model at SS, TT and FF, the SDC of each mode and the pin table `gpmr_pins.csv`), and the integration notes (`doc/integration.rst`), whose figures are release 1.2's. Build it with `git checkout 59ec828` and `make signoff`.

## Release 1.1

Release 1.1 is commit 2a8d6e0, as built by run release-1.1, where a clean clone's `make signoff` gave `SIGNOFF PASS` and passed the project's own checks in 1 h 48 min at eight threads. It changes the clock tree stage, the route and ECO stages' reports and the ECO's trigger and control-tree trim, and nothing before the clock tree: the placed database is release 1.0's. The hand-off to the decoder's top level is the restricted kit script (`flow/kit/restrict_kit.sh`), the constraints of both modes, the views that `make views` writes (with Liberty views that read more slack than the block has, runs/views-1.rst), and the integration notes as they stood at that commit. Build it with `git checkout 2a8d6e0`, a `build` folder of its own, and `make signoff`.

## Release 1.0

Release 1.0 is commit dace6af, as built by run release-1.0 (`SIGNOFF PASS`, own checks passing). Build it with `git checkout dace6af`, a `build` folder of its own, and `make signoff`; its figures are in runs/signoff-5.rst and runs/release-1.0.rst.

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, and the ASAP7 platform of the installed OpenROAD flow scripts, of which the flow builds a restricted run-time copy under `build/`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-checks, the window-map and prefix-accumulator unit tests, `signoff run signoff/gpmr.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, SLVT and withdrawn-macro checks, the four-state check and the scan shift simulation, and ends with a line of passed and failed steps. On a clean clone of commit 0400551 it printed `11 passed, 0 failed` in about 13 minutes at six threads, beside a sign-off run (runs/release-1.2.rst).

| Command | Result |
|---|---|
| `make place` | restricted kit, synthesis, floorplan, power grid, scan flops and placement under `build/flow/` |
| `make views` | clock tree, routing, ECO, fill and GDS, and the hand-off views (GDS, LEF, netlist, SPEF, late and early Liberty at SS, TT and FF, SDC of each mode, pin table) and the two pictures under `build/flow/views/` |
| `make signoff` | the flow to the views, `signoff run signoff/gpmr.toml` in full, and the project's own checks on the routed design, the view check among them; it passes only on SIGNOFF PASS and takes about two and a half hours at eight threads, most of it in the two detailed routes |
| `make view-check` | the Liberty views against flat timing of a test top at SS, TT and FF |
| `make check-bad-inputs` | each of the project's own checks on a planted bad input, which it must reject |
| `make synth LANES=8` | a trial synthesis at another lane count under `build/flow/lanes8/` |
| `make test-window-map` | the window-bank mapping test |
| `make test-prefix-accum` | the prefix accumulator's unit test: running prefixes, and zero in the fields of missing candidate slots |
| `make xcheck`, `make scan-sim` | the four-state check and the scan shift simulation |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

## Documents

The specification (`doc/specification.rst`), the interface description (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.
