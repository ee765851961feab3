# GPMR

GPMR is the geometric-partition merge-candidate template reorderer of an 8K video decoder. For every coding unit in geometric partitioning mode it interpolates the reference templates of up to eight uni-prediction merge candidates, costs them against the unit's reconstructed template, ranks the 64 split modes by their best pair of distinct candidates, and answers each signaled split and merge index with the two candidates' motion for the blender. It is one flat block, `gpmr`, on ASAP7 with 24 SRAM macros, built with six interpolation lanes, and it comes in two speed grades from one routed database and one GDS: 1.1 GHz (level `gpmr`, core clock 909 ps) and 1.2 GHz (level `gpmr_1200`, core clock 833 ps).

![routed layout of release 3.1, run release-3.1](runs/final-8.png)

The routed database of release 3.1 (drawn by `flow/routed_image.py`): the L-shaped die with the entropy decoder's notch at the northeast, the sixteen window banks and two template stores in four columns at the west, and the four edge-cost stores in two columns under the notch. Cell outlines are grey and hide the wires between the rows. Over the macros the signal wires show, from M2 (light) to M7 (dark), with the M9 supply straps in yellow.

## Targets and results

The figures are release 3.1's, from run release-3.1: `make signoff` at commit b60c41a in a build folder that the flow filled from empty with that commit's inputs. Power and IR drop rest on the SRAMs' typical-only models and are estimates, as is every timing figure of a path through a macro.

| Item | Target | 1.1 GHz grade (`gpmr`, 909 ps) | 1.2 GHz grade (`gpmr_1200`, 833 ps) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS gpmr: 29 passed` | `SIGNOFF PASS gpmr_1200: 29 passed` |
| power at TT on the workload (estimate) | at most 100 mW at 833 ps | 69.0 mW, 56.4 of it in the SRAMs | 71.5 mW, 57.7 of it in the SRAMs (release 2.0: 135.2 mW) |
| setup, func, SS / TT / FF, 5% OCV | at least +10 ps at SS at 833 ps | +96.4 / +194.8 / +236.7 ps | +20.4 / +118.8 / +160.7 ps |
| hold, func and shift, SS / TT / FF | at least +5 ps | +26.3 / +16.9 / +10.4 ps | the same |
| macro clock-gate enables, setup at SS / hold at FF | no negative slack | timed at 833 ps | +165.2 / +105.0 ps at worst (candidate store, window banks; `make timing-classes` on release 3.1's database) |
| `clk` tree at the tree stage: mean insertion, spread | at most 300 ps, at most 58 ps | 289.9 ps, 40.3 ps (run cts-12) | the same database |
| `ctl_clk` less `clk` in sign-off, SS / TT / FF | within 10 ps | +2.5 / -0.2 / -2.2 ps | the same |
| macros' lead on the registers' mean, SS | 40 ps | 24.6 to 44.2 ps on the route stage's extracted wires, 5 of 24 at 40 ps or more (open, below) | the same |
| port budgets; skew at port registers | the specification's per interface; within 5% of the period | met in both modes; 16.0 ps | met in both modes; 16.0 ps |
| cells | about 48,000 (ceiling 96,000) | 55,765 after synthesis, 59,335 routed | the same database |
| SLVT share | at most 25% of cells | 8.9% (5,295 of 59,335) | the same |
| static IR drop (estimate) | at most 2.5% a rail | 1.23% | 1.34% |
| DRC, LVS, routing rules | no error beyond a stock block's; signals on M2 to M7 | pass (sign-off's own draw) | the same GDS |
| equivalence; gate simulation | proved; every bench run on both netlists | pass | pass |
| coverage; mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 100% of lines, 99.0% of branches; 96.7% (29 of 30), 85% (17 of 20) | the same |
| 64x64 unit period x lanes; select latency; window read | at most 5760; at most 5 cycles; 1 cycle | 704 x 6 = 4224; 4; 1 | the same |
| pin table and LEF outline and pins | equal to release 2.0's | written by release 3.0's floorplan and view scripts, whose views equal release 2.0's (491 rows and 493 pins, `scripts/compare_views.py`); not compared file by file with release 3.1's | the same views |
| Liberty views against flat timing of a test top | at most 5 ps more slack and 30 ps less | 78 timed pairs from -19.3 to -1.5 ps (timed at 833 ps) | the same views |

Lanes are six, nearest the planned 48,000 cells of the accepted 6 to 12 (trial synthesis of commit 771e1ce). The releases and their figures, and how to build releases 3.0, 2.0, 1.2, 1.1 and 1.0 from their commits, are in the [GPMR release notes](doc/release-notes.rst).

## What is closed and what is open

Release 3.1 (commit b60c41a) is the released block. `make signoff` gave `SIGNOFF PASS` for both grades on one database and GDS, and the project's seven own checks passed (run release-3.1). Each reset now reaches every register and clock-gate enable only on a clock edge: the link and AXI4-Lite inputs take the delayed reset alone, and the four-state check races a control reset against a CTRL write and fails on release 3.0's netlist (run xcheck-race-1). Each SRAM macro is clocked only on its access cycles through a clock gate in its wrapper, and the block draws 71.5 mW at TT on the workload at 833 ps against 135.2 mW for release 2.0 (an estimate; a real SRAM's deselected clock energy is not zero, so silicon saves less). No sign-off item is open at either grade, and `signoff/pending` is empty.

Open:

- The macros' 40 ps clock lead is met for 5 of the 24 macros only. A macro gate takes about 51 ps into its macro's pin at SS, against 45 ps for release 2.0's buffer, and the gates of window banks 4 to 6 and 12 to 14 stand 20 to 28 um from their pins in release 3.1 (runs/route-6.rst), since the pin channels hold no rows. Four tree structures were tried (run cts-7). The chosen one gives 20.7 to 41.9 ps at the tree stage and 24.6 to 44.2 ps on extracted wires in release 3.1 (5.5 to 20.3 ps at FF; release 3.0: 12.6 to 44.2 ps at SS, with window banks 4 and 6 at -2.9 and -2.5 ps at FF). Setup and hold are met at both grades with it.
- The rank side's higher clock duty at small units (design review, P4) is not exercised by the workload, which holds only 64 x 64 units. By arithmetic it would add about 3 mW at 833 ps (run power-2).
- In the four-state check, 46 of `window_read`'s registers take unknown values for about six cycles from about 18 cycles after a unit starts on an idle core, with or without a reset race, while the blend beats stay equal to the case set (run xcheck-race-1). The cause was not traced, and the check's watch on the core ends 10 edges after the race for that reason.
- Static IR drop rose from 0.85% to 1.34% at 833 ps with the new placement (estimates, against 2.5%); the cause was not looked into.
- Four mutants survive the bench (5, 92, 102 and 109). Mutant 5 is rejected by the prefix accumulator's unit test. For the other three, that no input sequence lets them reach a port rests on reasoning about the readers' enables (run signoff-2), not on a proof.
- `scan_en` is a balanced tree of at most seven buffers, held constant by sign-off in both modes, so its transition is not timed. The SRAMs are black boxes in DRC and LVS, the kit has no antenna rules and no LVS deck, and each DRC draw samples 101 of 504 windows; release 3.1's database had only sign-off's own draw, not the extra seeded draws of earlier releases. The views' checks are scalars, the resets' checks in the views have no derates, and the view check runs at 833 ps only (GPMR integration notes, View check).
- The register clock gates take 24 to 50 ps by their load and were not re-sized, since the spread at the registers stays within its target.

## Tools

The project needs the machine's `signoff` command, which is its sign-off tool. It also uses Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 (3.11 or later, for `tomllib`), GNU make and GNU patch, and the ASAP7 platform of the installed OpenROAD flow scripts, of which the flow builds a restricted run-time copy under `build/`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-checks, the window-map and prefix-accumulator unit tests, the grades check, `signoff run signoff/gpmr.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/gpmr_1200.toml --only lock,design,bench` (the bench at 833 ps; coverage and mutants run at one grade, since the RTL and the bench are the same), the flow through placement at 833 ps, `signoff run --early` on the placed database at both grades, the floorplan, SLVT and withdrawn-macro checks, the four-state check and the scan shift simulation, and ends with a line of passed and failed steps. It also runs the reset macro-clock test (`make test-reset-clocks`).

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
