release-2.0: make signoff from a clean clone of commit 0793ac8
==================================================================

``git clone`` of the repository at commit 0793ac8, ``build`` linked to an empty folder, then
``make signoff THREADS=8 SIGNOFF_JOBS=7``. The flow closes the database at 833 ps
(``CORE_PERIOD_PS`` 833), and the sign-off command runs for ``signoff/gpmr.toml`` (909 ps) and
``signoff/gpmr_1200.toml`` (833 ps) side by side on that one database. It ran beside other work on
the machine (the rebuild of release 1.2 for run grade-1 and four DRC draws), and took 1 h 43 min from
00:02 to 01:45. The stages took 47 s (synthesis), 212 s (placement), 535 s (clock tree), 2,185 s (route), 1,136 s (ECO), 33 s (final) and 42 s (views), then the two sign-off runs 26 minutes side by side (01:14 to 01:41) and the own
checks 4 minutes.

Result::

   verdict: SIGNOFF PASS gpmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict: SIGNOFF PASS gpmr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff
   PASS signoff_1200
   PASS grades
   PASS floorplan
   PASS slvt
   PASS withdrawn
   PASS xcheck
   PASS scan
   PASS views
   9 passed, 0 failed

Figures of the two sign-off reports (``build/signoff/gpmr_1200/report.json`` and
``build/signoff/gpmr/report.json``). Power and IR drop rest on the SRAMs' typical-only models and
are estimates, as is every path through a macro.

========================================== ================== ================== ==================
Figure                                     release 1.2,       release 2.0,       release 2.0,
                                           909 ps             909 ps (gpmr)      833 ps (gpmr_1200)
========================================== ================== ================== ==================
setup, func, SS / TT / FF, ps              +21.5 / +157.2     +96.6 / +181.2     +20.6 / +105.2
                                           / +213.4           / +223.1           / +147.1
hold, func, SS / TT / FF, ps               +23.8 / +16.6      +20.9 / +17.2      the same
                                           / +10.8            / +11.0
hold, shift, SS / TT / FF, ps              +23.8 / +16.6      +20.6 / +17.2      the same
                                           / +11.0            / +11.0
setup, shift, SS (the resets' bound)       .                  +897.3 ps          +821.3 ps
clk mean register arrival, SS              253.6 ps           249.5 ps           249.5 ps
ctl_clk less clk, SS / TT / FF             +4.9 / +0.3        +5.6 / +0.7        the same
                                           / -2.8 ps          / -2.1 ps
clock skew (sign-off's figure)             47.4 ps            52.5 ps            52.5 ps
port register skew                         23.1 ps            20.1 ps            20.1 ps
clock-pin slew at TT                       40.6 ps            42.5 ps            42.5 ps
total power at TT on the workload          127.1 mW           127.4 mW           135.2 mW
of it in the SRAMs / clock tree            113.4 / 4.71 mW    113.4 / 4.90 mW    120.0 / 5.35 mW
leakage at TT                              3.20 mW (1)        3.21 mW            3.21 mW
static IR drop                             1.27%              1.27%              1.36%
cells, synthesized / routed                55,224 / 58,123    55,224 / 59,355    the same database
cell area, routed                          8,270 um2          8,406 um2          the same
SLVT share (own check)                     9.9%               10.5%              the same
signal wire                                495,026 um         498,955 um         the same
drc stock markers (the deck's draw)        .                  61,480             61,480
Liberty views less flat timing, 78 pairs   -20.2 to -1.2 ps   -20.1 to -1.5 ps (timed at 833 ps)
========================================== ================== ================== ==================


(1) ``scripts/leakage.tcl`` (OpenSTA's report_power at TT) on release 1.2's database rebuilt for
run grade-1: 3.201 mW, of which 3.094 mW in the SRAMs; on release 2.0's database the same script
gives 3.208 mW, as sign-off's 3.21 mW. The standard cells leak 0.114 mW against 0.107 mW, 6% more,
with 458 more SLVT cells and 1,232 more cells in all.

The worst setup path at SS is ``lane_line[43]_reg`` to ``u_lane_array.column[69]_reg`` at both grades (+20.6 ps at 833 ps, +96.6 ps at 909 ps), through one lane's interpolation. The worst hold path, at FF in both modes and at both grades, is ``blend_data[42]_reg`` to ``u_split_rank.held_orders[37]_reg`` (+11.0 ps). The ECO's own timing read +20.6 ps of setup at SS, the same as sign-off's.

Every figure of both sign-off reports equals that of the working build of commit d0a4a6b (run signoff-11 with ``--record``), bar the bench's run time; the route and ECO summaries, the final DEF and both pictures are byte for byte the same, and KLayout's layout comparison finds the two GDS files equal (they differ only in the time stamps of their records). So the DRC draws of runs/drc-seeds-2.rst and the port slack of the integration notes, made on the working build, are the release's.

Pins and outline. ``scripts/compare_views.py`` compared release 2.0's pin table and LEF abstract
(``build/flow/views`` of the working build, whose final DEF equals the clean clone's) with release
1.2's, rebuilt from commit 59ec828 for run grade-1: its pin table written by ``VIEW=pins`` of
``flow/views.tcl`` and its abstract by ``write_abstract_lef``, both from its route-stage database,
since pins and outline do not move after the floorplan. Result::

   compare views: PASS pin table: 491 rows against 491
   compare views: PASS abstract outline: SIZE 272.592 BY 170.37 against 272.592 BY 170.37
   compare views: PASS abstract pins: 493 pins against 493, 0 differ

The comparison reads each pin's direction, use, layers and shapes, and leaves the obstructions out.
Given a pin table with one pin moved from M4 to M5, it failed on that row.
