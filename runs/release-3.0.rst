release-3.0: make signoff from a clean clone of commit 0c362aa
==================================================================

``git clone`` of the repository at commit 7cfed74, ``build`` linked to an empty folder, then
``make signoff THREADS=8 SIGNOFF_JOBS=7``. The flow closes the database at 833 ps
(``CORE_PERIOD_PS`` 833), and the sign-off command runs for ``signoff/gpmr.toml`` (909 ps) and
``signoff/gpmr_1200.toml`` (833 ps) side by side on that one database. The first run stopped in
the route stage at 06:44, when the kernel killed its router for want of memory beside two sign-off
runs of the working build. ``make signoff`` was started again in the same folder at 06:51 and went
on from the route stage, since the earlier stages' inputs were unchanged. Before its sign-off step
the clone was fast-forwarded to commit 0c362aa, which changes only ``runs/signoff.csv`` (the record
of the working build's sign-off with ``--record``) and no input of the flow. The first run took 06:02 to 06:44, the second 06:51 to 08:21. The stages took 65 s
(synthesis), 339 s (placement), 544 s (clock tree), 2,278 s (route, the second time), 1,235 s
(ECO), 35 s (final) and 40 s (views), then the two sign-off runs 17 minutes side by side (07:54 to
08:11) and the own checks 4 minutes, beside four DRC draws and a CI dry run on the machine.

Result::

   verdict: SIGNOFF PASS gpmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict: SIGNOFF PASS gpmr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_1200
   PASS signoff
   PASS grades
   PASS floorplan
   PASS slvt
   PASS withdrawn
   PASS xcheck
   PASS scan
   PASS views
   9 passed, 0 failed

The scan step's shift simulation counted one pulse at each of the 24 macro clock pins on each of
1,151 shift cycles, and the view step gave 78 timed pairs of its 84 from -19.1 to -0.7 ps.

Figures of the two sign-off reports (``build/signoff/gpmr_1200/report.json`` and
``build/signoff/gpmr/report.json``). Power and IR drop rest on the SRAMs' typical-only models and
are estimates, as is every path through a macro.

========================================== ================== ================== ==================
Figure                                     release 2.0,       release 3.0,       release 3.0,
                                           833 ps             909 ps (gpmr)      833 ps (gpmr_1200)
========================================== ================== ================== ==================
total power at TT on the workload          135.2 mW           69.1 mW            71.6 mW
of it in the SRAMs / clock tree            120.0 / 5.35 mW    56.4 / 3.81 mW     57.7 / 4.15 mW
leakage at TT                              3.21 mW            3.21 mW            3.21 mW
setup, func, SS / TT / FF, ps              +20.6 / +105.2     +97.9 / +206.4     +21.9 / +130.4
                                           / +147.1           / +251.0           / +175.0
hold, func, SS / TT / FF, ps               +20.9 / +17.2      +27.2 / +17.5      the same
                                           / +11.0            / +11.0
hold, shift, SS / TT / FF, ps              +20.6 / +17.2      +27.2 / +17.5      the same
                                           / +11.0            / +11.0
setup, shift, SS (the resets' bound)       +821.3 ps          +898.4 ps          +822.4 ps
clk mean register arrival, SS              249.5 ps           248.6 ps           248.6 ps
ctl_clk less clk, SS / TT / FF             +5.6 / +0.7        +5.9 / +0.2        the same
                                           / -2.1 ps          / -3.3 ps
clock skew (sign-off's figure)             52.5 ps            37.4 ps            37.4 ps
port register skew                         20.1 ps            18.2 ps            18.2 ps
clock-pin slew at TT                       42.5 ps            42.0 ps            42.0 ps
static IR drop                             1.36%              0.78%              0.85%
cells, synthesized / routed                55,224 / 59,355    56,172 / 59,793    the same database
cell area, routed                          8,406 um2          8,365 um2          the same
SLVT share (own check)                     10.5%              11.1%              the same
signal wire                                498,955 um         482,097 um         the same
drc stock markers (the deck's draw)        61,480             60,528             60,528
========================================== ================== ================== ==================

The per-macro power and duty before and after are in runs/power-2.rst.

The worst setup path at SS is ``lane_line[96]_reg`` to ``u_lane_array.column[69]_reg`` (+21.9 ps
at 833 ps), through one lane's interpolation, with paths into ``cost_a`` and the sort network's
part A within 0.1 ps of it. The worst hold path, at FF in both modes and at both grades, is
``core_reset_delay_reg`` to ``rst_sync_n_reg`` (+11.0 ps). The macro clock gates' enables meet
setup at SS by +187.6 ps at worst (the edge-cost stores; +227.0 ps for the window banks) and hold at
FF by +105.0 ps (``make timing-classes`` at 833 ps on the working build's final database, whose DEF
equals the clean clone's).

Every figure of both sign-off reports equals that of the working build of commit ab5ba41 (sign-off
with ``--record``, run signoff-12), bar the bench's run time. The final DEF, the ECO summary, the routed picture and the pin
table of the clean clone equal the working build's byte for byte, so the DRC draws of
runs/drc-seeds-3.rst and the timing classes above, made on the working build, are the release's.

Pins and outline. ``scripts/compare_views.py`` compared release 3.0's pin table and LEF abstract
with release 2.0's (``build/flow/views`` of run release-2.0's clone)::

   compare views: PASS pin table: 491 rows against 491
   compare views: PASS abstract outline: SIZE 272.592 BY 170.37 against 272.592 BY 170.37
   compare views: PASS abstract pins: 493 pins against 493, 0 differ
