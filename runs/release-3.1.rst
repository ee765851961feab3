release-3.1: make signoff at commit b60c41a
=============================================

The build folder was linked to an empty folder, and ``make views THREADS=8`` built the flow from
synthesis on at commit eeadaf4 (runs place-9, cts-12, route-6 and eco-12). The ECO change of commit
062da5b made ``make views`` build the ECO, final and views stages again (run eco-13), the earlier
stages' inputs being unchanged. Sign-off with ``--record`` then ran on that database (run
signoff-14), and its ``runs/signoff.csv`` was committed as b60c41a, which changes no input of the
flow. ``make signoff THREADS=8 SIGNOFF_JOBS=7`` at b60c41a found every stage up to date and ran the
two sign-offs side by side and the project's own checks, from 20:21 to 20:47. The database was not
built a second time in a clean clone. The stages took 66 s (synthesis), 291 s (placement), 566 s
(clock tree), 2,519 s (route), 1,255 s (ECO), 40 s (final) and 48 s (views), and the sign-offs about
20 minutes each, side by side.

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

The four-state step printed 16 passed, with the control reset race's ``ctrl_enable`` and core
register lines among them. The scan step counted one pulse at each of the 24 macro clock pins on
each of 1,151 shift cycles, and the view step gave 78 timed pairs of its 84 from -19.3 to -1.5 ps
(``view check: PASS, 84 pairs at SS TT FF within -30 to +5 ps of flat timing``). The SLVT step read
8.9% (5,295 of 59,335 cells).

Figures of the two sign-off reports (``build/signoff/gpmr/report.json`` and
``build/signoff/gpmr_1200/report.json``). Power and IR drop rest on the SRAMs' typical-only models
and are estimates, as is every path through a macro.

========================================== ================== ================== ==================
Figure                                     release 3.0,       release 3.1,       release 3.1,
                                           833 ps             909 ps (gpmr)      833 ps (gpmr_1200)
========================================== ================== ================== ==================
total power at TT on the workload          71.6 mW            69.0 mW            71.5 mW
of it in the SRAMs / clock tree            57.7 / 4.15 mW     56.4 / 3.84 mW     57.7 / 4.19 mW
leakage at TT                              3.21 mW            3.20 mW            3.20 mW
setup, func, SS / TT / FF, ps              +21.9 / +130.4     +96.4 / +194.8     +20.4 / +118.8
                                           / +175.0           / +236.7           / +160.7
hold, func, SS / TT / FF, ps               +27.2 / +17.5      +26.3 / +16.9      the same
                                           / +11.0            / +10.4
hold, shift, SS / TT / FF, ps              +27.2 / +17.5      +26.0 / +16.9      the same
                                           / +11.0            / +10.4
setup, shift, SS (the resets' bound)       +822.4 ps          +892.9 ps          +816.9 ps
clk mean register arrival, SS              248.6 ps           252.4 ps           252.4 ps
ctl_clk less clk, SS / TT / FF             +5.9 / +0.2        +2.5 / -0.2        the same
                                           / -3.3 ps          / -2.2 ps
clock skew (sign-off's figure)             37.4 ps            47.9 ps            47.9 ps
port register skew                         18.2 ps            16.0 ps            16.0 ps
clock-pin slew at TT                       42.0 ps            46.5 ps            46.5 ps
static IR drop                             0.85%              1.23%              1.34%
cells, synthesized / routed                56,172 / 59,793    55,765 / 59,335    the same database
signal wire                                482,097 um         491,242 um         the same
========================================== ================== ================== ==================

Hold at FF, +10.4 ps in both modes, is the path from ``u_split_eval.head_left[122]_reg`` to
``total_left[122]_reg`` through the ECO's delay cell (run eco-12). Setup at SS, +20.4 ps at 833 ps,
meets the release's +10 ps aim, and hold meets its +5 ps aim at every corner.

Not done: the database was not rebuilt in a clean clone, no extra seeded DRC draws ran on it, and
the pin table and LEF abstract were not compared file by file with release 3.0's views, whose build
was not kept. The floorplan and view scripts and the constraints are those of release 3.0
(``git diff 0c362aa`` on them is empty).
