# GPMR

GPMR is the geometric-partition merge-candidate template reorderer of an 8K video decoder. For every coding unit in geometric partitioning mode it interpolates the reference templates of up to eight uni-prediction merge candidates, costs them against the unit's reconstructed template, ranks the 64 split modes by their best pair of distinct candidates, and answers each signaled split and merge index with the two candidates' motion for the blender. It is one flat block, `gpmr`, on ASAP7 at 1.1 GHz with 24 SRAM macros, built with six interpolation lanes.

![routed layout, run final-3](runs/final-3.png)

The picture is the routed database of run final-3: the L-shaped die with the entropy decoder's notch at the northeast, the sixteen window banks and two template stores in four columns at the west with the lanes between the inner columns, and the four edge-cost stores in two columns under the notch. The rank pipeline (`split_eval`, `sort_net`, `split_rank`, `selector`) fills the channel between those columns, with the result and candidate stores at its south end beside the blender pins. Cell outlines, fillers included, are grey and hide the wires between the rows. Over the macros the signal wires show, from M2 (light) to M7 (dark), with the M9 supply straps in yellow.

## Status

The block is signed off. `make signoff` from a clean clone gave `SIGNOFF PASS` with 29 checks passed in both modes at SS, TT and FF, and every one of the project's own checks passed (run release-1.0). `signoff run signoff/gpmr.toml --release` gave the same verdict with nothing open, and `signoff/pending` is empty. The RTL is frozen at commit 834ab0d. The figures below come from run signoff-5 at commit d9b0581, on the database of runs cts-5, route-3, eco-6 and final-3, which the clean build reproduced exactly.

## Targets and results

Figures come from the runs named, at the commit given. Runs are listed in `runs/runs.csv` and the runs that decided something have a record in `runs/`. Power and IR drop rest on the SRAMs' typical-only models and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| setup, func, SS, 909 ps, 5% OCV | no negative slack | +18.6 ps | signoff-5, d9b0581 |
| setup, func, TT and FF | no negative slack | +158.0 ps at TT, +208.0 ps at FF | signoff-5, d9b0581 |
| hold, func and shift, SS, TT, FF | no negative slack | met, worst +1.5 ps (shift, FF) | signoff-5, d9b0581 |
| shift mode, 100 MHz | no negative slack | setup +898 ps at SS, hold met | signoff-5, d9b0581 |
| port budgets | the specification's per interface | met in both modes | signoff-5, d9b0581 |
| clock skew at port registers | within 5% of the period (45.5 ps) | 29.5 ps | signoff-5, d9b0581 |
| clock-pin slew at TT | at most 60 ps | 39.4 ps | signoff-5, d9b0581 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at SS, TT and FF | signoff-5, d9b0581 |
| port buffers | a buffer at each switching port | present at every port, `scan_out` included | signoff-5, d9b0581 |
| cell count | about 48,000 (ceiling 96,000) | 55,224 after synthesis, 58,873 routed | signoff-5, d9b0581 |
| lanes | 6 to 12, nearest 48,000 cells | 6 | trial synthesis, see below |
| SLVT share | at most 25% of cells | 9.8% routed | own-checks-2, d9b0581 |
| utilization | 52% starting figure | 54.1% of the L core after placement | place stage of cts-5, 89a82a7 |
| static IR drop (estimate) | at most 2.5% a rail | VDD 1.27% (8.9 mV), VSS 1.19% | signoff-5, d9b0581 |
| power on the workload (estimate) | recorded | 129.3 mW at TT, 113.4 mW of it in the SRAMs | signoff-5, d9b0581 |
| DRC | no error beyond a stock block's | passes in the deck's sample of 101 windows; no router marker | signoff-5, d9b0581 |
| LVS | every pin and port on its net | passes (no device extraction in this kit) | signoff-5, d9b0581 |
| routing layers and rules | signals on M2 to M7, the router's rules | passes | signoff-5, d9b0581 |
| equivalence, RTL against netlist | proved | passes, with scan_en at 0 | signoff-5, d9b0581 |
| gate simulation | every bench run on both netlists | passes on the synthesized and the final netlist | signoff-5, d9b0581 |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | signoff-5, d9b0581 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% (17 of 20) | signoff-5, d9b0581 |
| 64x64 unit period x lanes (unit64_cycles) | at most 5760 | 704 x 6 = 4224 | signoff-5 (goals), d9b0581 |
| select latency (select_cycles) | at most 5 cycles | 4 | signoff-5 (goals), d9b0581 |
| window read (window_read_cycles) | 1 cycle | 1 | signoff-5 (goals), d9b0581 |
| die outline | 46,400 to 46,450 um2 | 46,441 um2, frozen | signoff-5, d9b0581 |
| scan chains | eight, balanced, flushed | 1,085 to 1,086 flops each; the shift simulation of the final netlist passes | own-checks-2, d9b0581 |
| four-state check | no unknown control output after reset | passes | own-checks-2, d9b0581 |
| withdrawn macro | no instance of fakeram_256x64 | none in the kit copy, netlists, DEF or views | own-checks-2, d9b0581 |

Trial synthesis of commit 771e1ce gave 55,978 cells at six lanes, 57,700 at eight and 66,197 at twelve (`make synth LANES=N`), so six lanes lie nearest the planned 48,000. The count stays above the plan because the ranking, sorting and lane logic came out larger than estimated, and because synthesis maps for delay at 909 ps. The frozen RTL gives 55,224 cells after synthesis. Clock-gate clones, 958 hold buffers from the clock-tree stage (3,431 before the chains were stitched again by clock leaf, run cts-5), the route stage's repairs and the ECO bring the routed block to 58,873 (run signoff-4).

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

The first full pass missed setup at SS by 248 ps, because the sorting network and the ranking logic were placed on both sides of the edge-cost columns and their nets detoured above them (runs/route-2.rst). The edge-cost columns now stand against the window cluster and against the east edge, and the 67 um channel between them holds the whole rank pipeline with no macro between its stages. At global route the same repair took setup from -41 ps to met, where the old floorplan went from -279 to -131 ps (runs/fp-south.rst). Macros in a column stand one M4 pitch apart, which removed the 16 router markers at their lowest pins. The route stage repairs setup on the global routes without buffer removal, whose undo made the router's usage counter wrap (GRT-0229, runs/route-2.rst). The clock-tree stage stitches the scan chains again by clock region and gate, which cut its hold buffers from 3,431 to 958 (runs/cts-5.rst). The ECO stage swaps threshold voltages first and resizes with an incremental detailed route only when misses remain, and it routes afresh every net whose wire the router had cut on the net's own pin, the cause of the DRT-1231 stops of earlier ECOs (runs/eco-4.rst). A floorplan review of the new plan is in the design review table (F1 to F5).

## What is closed and what is open

Closed: every limit of the specification, in `make signoff` from a clean clone (release-1.0); the specification, interface description, design review table and integration notes; the reference model and its cases; the RTL of every unit at six lanes, now frozen; the self-checking testbench with its runs, the window-map test and the prefix accumulator's unit test; constraints for both modes; the flow from synthesis through placement, scan stitching, both clock trees, routing, the ECO stage, fill, GDS and the hand-off views with the pin table, all in the Makefile; the whole sign-off run on the routed block, `SIGNOFF PASS` (run signoff-5, recorded in `runs/signoff.csv`); the project's own checks on the routed design, each seen to reject a bad input (`make check-bad-inputs`, run own-checks-1, with the prefix accumulator's case added since); coverage and mutants in CI.

Open: the clock tree's insertion delay is 385 ps at SS, 42% of the period, with 7 to 10 buffers from the port to each gate, and 57 ps of it lies in front of the root buffer because the SDC drives the clock port with a BUFx2 (runs/cts-5.rst). It was reported by part of the tree and not shortened. No limit applies to it.

Weaknesses found on the way and not settled: four mutants survive the bench (5, 92, 102 and 109). Mutant 5 writes a non-zero edge-cost field for a missing candidate slot, which no port can show because `split_eval` takes missing slots as the highest cost; the prefix accumulator's unit test rejects it, and the bench, which may not look inside the block, still lets it pass. A bench run of each of the other three on a mutated copy of the RTL showed that none can change a port (runs/signoff-2.rst). `scan_en` is built as a balanced tree at placement, and the later electrical and hold repairs leave it eight buffers deep (run eco-6); sign-off holds it constant in both modes, so its transition is not timed. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows. The Liberty views read more slack at the boundary than the block's own sign-off (doc/integration.rst). The incremental detailed route of the ECO stage revisits the whole design in its first iterations and takes about 20 minutes.

## Release 1.0

Release 1.0 is commit dace6af: the frozen RTL of commit 834ab0d with the flow, constraints and sign-off configuration as built by run release-1.0, where a clean clone's `make signoff` gave `SIGNOFF PASS` and passed the project's own checks. Later commits change only documents and run records. The hand-off to the decoder's top level is the restricted kit script (`flow/kit/restrict_kit.sh`), the constraints of both modes, the views that `make views` writes under `build/flow/views/` (GDS, L-shaped LEF abstract, final netlist, SPEF, Liberty at SS, TT and FF, the SDC of each mode and the pin table `gpmr_pins.csv`), and the integration notes (`doc/integration.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses Yosys (with its built-in `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, and the ASAP7 platform of the installed OpenROAD flow scripts, of which the flow builds a restricted run-time copy under `build/`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-checks, the window-map and prefix-accumulator unit tests, `signoff run signoff/gpmr.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan, SLVT and withdrawn-macro checks, the four-state check and the scan shift simulation, and ends with a line of passed and failed steps. On a clean clone of commit 5b6306a it printed `11 passed, 0 failed` after 15 minutes at six threads, beside a routing run.

| Command | Result |
|---|---|
| `make place` | restricted kit, synthesis, floorplan, power grid, scan flops and placement under `build/flow/` |
| `make views` | clock tree, routing, ECO, fill and GDS, and the hand-off views (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC of each mode, pin table) under `build/flow/views/` |
| `make signoff` | the flow to the views, `signoff run signoff/gpmr.toml` in full, and the project's own checks on the routed design; it passes only on SIGNOFF PASS and takes about two and a half hours at eight threads, most of it in the two detailed routes |
| `make check-bad-inputs` | each of the project's own checks on a planted bad input, which it must reject |
| `make synth LANES=8` | a trial synthesis at another lane count under `build/flow/lanes8/` |
| `make test-window-map` | the window-bank mapping test |
| `make test-prefix-accum` | the prefix accumulator's unit test: running prefixes, and zero in the fields of missing candidate slots |
| `make xcheck`, `make scan-sim` | the four-state check and the scan shift simulation |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

## Documents

The specification (`doc/specification.rst`), the interface description (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Runs and their records are in `runs/`.
