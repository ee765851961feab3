# GPMR

GPMR is the geometric-partition merge-candidate template reorderer of an 8K video decoder. For every coding unit in geometric partitioning mode it interpolates the reference templates of up to eight uni-prediction merge candidates, costs them against the unit's reconstructed template, ranks the 64 split modes by their best pair of distinct candidates, and answers each signaled split and merge index with the two candidates' motion for the blender. It is one flat block, `gpmr`, on ASAP7 with 24 SRAM macros, built with six interpolation lanes, and it comes in two speed grades from one routed database and one GDS: 1.1 GHz (level `gpmr`, core clock 909 ps) and 1.2 GHz (level `gpmr_1200`, core clock 833 ps).

![routed layout of release 2.0, run release-2.0](runs/final-6.png)

The routed database of release 2.0 (run release-2.0, drawn by `flow/routed_image.py`): the L-shaped die with the entropy decoder's notch at the northeast, the sixteen window banks and two template stores in four columns at the west, and the four edge-cost stores in two columns under the notch, with the rank pipeline in the channel between them. Cell outlines, fillers included, are grey and hide the wires between the rows. Over the macros the signal wires show, from M2 (light) to M7 (dark), with the M9 supply straps in yellow.

## Targets and results

The figures are release 2.0's, from run release-2.0, a clean clone of commit 0793ac8 built by `make signoff`. The working build of commit d0a4a6b, with the same build inputs, gave the same sign-off figures (run signoff-11). Release 3.0's changes to the RTL and the flow are not in them. Power and IR drop rest on the SRAMs' typical-only models and are estimates, as is every timing figure of a path through a macro.

| Item | Target | 1.1 GHz grade (`gpmr`, 909 ps) | 1.2 GHz grade (`gpmr_1200`, 833 ps) | Run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS gpmr: 29 passed` | `SIGNOFF PASS gpmr_1200: 29 passed` | release-2.0 |
| setup, func, SS, 5% OCV | no negative slack; at least +10 ps at 833 ps | +96.6 ps | +20.6 ps | release-2.0 |
| setup, func, TT and FF | no negative slack | +181.2 ps at TT, +223.1 ps at FF | +105.2 ps at TT, +147.1 ps at FF | release-2.0 |
| hold, func and shift, SS, TT, FF | no negative slack; at least +5 ps | +11.0 ps at worst (FF) | the same | release-2.0 |
| shift mode, 100 MHz | no negative slack | setup +897.3 ps at SS, on the resets' 909 ps bound; hold met | setup +821.3 ps at SS, on the 833 ps bound; hold met | release-2.0 |
| port budgets; skew at port registers | the specification's per interface; within 5% of the period | met in both modes; 20.1 ps (limit 45.5 ps) | met in both modes; 20.1 ps (limit 41.7 ps) | release-2.0 |
| clock-pin slew at TT; slew, capacitance, fanout | at most 60 ps; Liberty's and the SDC's limits | 42.5 ps; met at SS, TT and FF | the same | release-2.0 |
| cells | about 48,000 (ceiling 96,000) | 55,224 after synthesis, 59,355 routed | the same database | release-2.0 |
| lanes | 6 to 12, nearest 48,000 cells | 6 | 6 | trial synthesis of 771e1ce |
| SLVT share | at most 25% of cells | 10.5% (6,229 of 59,355) | the same database | release-2.0 |
| static IR drop (estimate) | at most 2.5% a rail | 1.27% (8.9 mV) | 1.36% (9.6 mV) | release-2.0 |
| power at TT on the workload (estimate) | at most 100 mW at the 1.2 GHz grade (release 3.0's target) | 127.4 mW, 113.4 of it in the SRAMs (no target at this grade) | 135.2 mW, 120.0 of it in the SRAMs (above the target) | release-2.0 |
| DRC, LVS, routing rules | no error beyond a stock block's; every pin on its net; signals on M2 to M7 | pass; four more seeded DRC draws passed (drc-seeds-2) | the same GDS | release-2.0 |
| equivalence; gate simulation | proved; every bench run on both netlists | pass (scan_en at 0); pass at 909 ps | the same; pass at 833 ps | release-2.0 |
| coverage; mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 100% of lines, 98.9% of branches; 96.7% (29 of 30), 85% (17 of 20) | the same | release-2.0 |
| 64x64 unit period x lanes; select latency; window read | at most 5760; at most 5 cycles; 1 cycle | 704 x 6 = 4224; 4; 1 | the same | release-2.0 (goals) |
| die outline; scan chains | 46,400 to 46,450 um2; eight, balanced, flushed | 46,441 um2, frozen; 1,085 to 1,086 flops each, shift simulation passes | the same | release-2.0 |
| four-state check | no unknown control output after reset | passes | the same | release-2.0 |
| Liberty views against flat timing of a test top | at most 5 ps more slack and 30 ps less, every interface | 78 timed pairs from -20.1 to -1.5 ps at SS, TT and FF (timed at 833 ps) | the same views | release-2.0 |
| withdrawn macro | no instance of fakeram_256x64 | none in the kit copy, netlists, DEF or views | the same | release-2.0 |

The view check prints 84 pairs. The six of them that belong to the scan outputs have no path in functional mode, so 78 pairs are timed (GPMR integration notes, View check). Each release's figures, release 2.0's own targets beside release 1.2's, and how to build each release from its commit are in the [GPMR release notes](doc/release-notes.rst).

## What is closed and what is open

Release 2.0 (commit 0793ac8) is the released block. `make signoff` from a clean clone gave `SIGNOFF PASS` for both grades on one database, and the project's seven own checks passed (run release-2.0).

Release 3.0 is in progress and is not signed off yet. It gates each SRAM's clock by its access enable in its wrapper, to cut the block's power toward the 1.2 GHz grade's target of 100 mW, and a window read enables only the banks of the words its lanes use. Its figures will come with its release record.

Closed on release 2.0: every limit of the specification at both grades, and release 2.0's targets of setup (+20.6 ps at SS at 833 ps against the +10 ps aim) and hold (at least +11.0 ps in both modes at every corner), with release 1.1's clock-tree targets kept at 833 ps; one SDC per mode for both grades and the grades' own check, in CI and in `make signoff`; Liberty views that read no more slack than flat timing of a test top; the RTL of every unit at six lanes, frozen at commit 834ab0d for releases 1.0 to 2.0; the specification, interface description, design review table and integration notes; the reference model, the self-checking testbench and the project's own checks, each seen to reject a bad input (`make check-bad-inputs`).

Open: no sign-off item is open on release 2.0 at either grade, and `signoff/pending` is empty. Every target of release 2.0 is met at both grades, from one database (GPMR release notes, Release 2.0). Release 2.0 draws 135.2 mW at TT at the 1.2 GHz grade (estimate), above the 100 mW target that release 3.0 aims at.

Weaknesses found on the way and not settled: the clock gates take 26 to 52 ps by their load and were not re-sized, since the spread at the registers stayed within its target at 833 ps (44.1 ps at the tree stage); window banks 4 to 6 lead the registers by about 30 ps at SS against the 40 ps aim. Four mutants survive the bench (5, 92, 102 and 109), and all four stay listed survivors. Mutant 5 is rejected by the prefix accumulator's unit test. Each of the other three was applied to a copy of the RTL with a shadow register on the original enable, and all ten bench runs passed on it; the register that the mutant reloads differed on many cycles but never on a cycle where its reader samples it (run signoff-2). That no input sequence lets any of the three reach a port rests on reasoning about the readers' enables, not on a proof. `scan_en` is a balanced tree built at placement, eight buffers deep after the later repairs; sign-off holds it constant in both modes, so its transition is not timed. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and the DRC deck samples 101 of 504 windows a draw. The views' checks are scalars, written at the largest transition that the views allow at a pin, and the resets' checks in the views are OpenSTA's, without derates (GPMR integration notes, View check). The view check runs at 833 ps alone; the views themselves do not depend on the period. The port buffers that the ECO adds are a repair of placement's `buffer_ports`, which skips the unloaded scan inputs; placement itself was left as it is so that the grade's database keeps its routing. The incremental detailed route of the ECO stage revisits the whole design in its first iterations.

## Tools

The project needs the machine's `signoff` command, which is its sign-off tool. It also uses Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 (3.11 or later, for `tomllib`), GNU make and GNU patch, and the ASAP7 platform of the installed OpenROAD flow scripts, of which the flow builds a restricted run-time copy under `build/`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-checks, the window-map and prefix-accumulator unit tests, the grades check, `signoff run signoff/gpmr.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/gpmr_1200.toml --only lock,design,bench` (the bench at 833 ps; coverage and mutants run at one grade, since the RTL and the bench are the same), the flow through placement at 833 ps, `signoff run --early` on the placed database at both grades, the floorplan, SLVT and withdrawn-macro checks, the four-state check and the scan shift simulation, and ends with a line of passed and failed steps. On a clean clone of commit 0793ac8 it printed `14 passed, 0 failed` in 14 minutes at seven threads, beside other runs.

| Command | Result |
|---|---|
| `make place` | restricted kit, synthesis, floorplan, power grid, scan flops and placement under `build/flow/`, at `CORE_PERIOD_PS` (833 unless given) |
| `make views` | clock tree, routing, ECO, fill and GDS, the hand-off views (GDS, LEF, netlist, SPEF, late and early Liberty at SS, TT and FF, SDC of each mode at each grade, pin table) and the two pictures |
| `make signoff` | the flow to the views, `signoff run` in full for `signoff/gpmr.toml` and `signoff/gpmr_1200.toml` side by side, and the project's own checks on the routed design; it passes only on two SIGNOFF PASS verdicts and takes about two hours at eight threads |
| `make timing-classes` | setup and hold by clock group and path class at SS, TT and FF in both modes on a routed database (`CLASSES_ODB`, `CLASSES_SPEF`, `CORE_PERIOD_PS`) |
| `make view-check` | the Liberty views against flat timing of a test top at SS, TT and FF |
| `make check-bad-inputs` | each of the project's own checks on a planted bad input, which it must reject |
| `make synth LANES=8` | a trial synthesis at another lane count under `build/flow/lanes8/` |
| `make test-window-map`, `make test-prefix-accum` | the window-bank mapping test and the prefix accumulator's unit test |
| `make xcheck`, `make scan-sim` | the four-state check and the scan shift simulation |
| `python3 scripts/check_grades.py` | the two grades' configurations and design descriptions against each other and their limits |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |

## Documents

The [GPMR specification](doc/specification.rst), the [GPMR interface](doc/interface.rst) description, the [design review](doc/design_review.rst) table, the [GPMR integration notes](doc/integration.rst) for the decoder's top level and the [GPMR release notes](doc/release-notes.rst). Runs are listed in `runs/runs.csv`, and each run that decided something has a record in `runs/`.
