release-1.2: make signoff from a clean clone of commit 59ec828
==================================================================

``git clone`` of the repository at commit 59ec828, ``build`` linked to an empty folder, then
``make signoff THREADS=8 SIGNOFF_JOBS=8``. It ran beside the working build of the same commit,
which held its detailed route once (16:44 to 16:46), and took 1 h 35 min from 16:20 to 17:55.
The stages took 49 s (synthesis), 231 s (placement), 667 s (clock tree), 2,111 s (route),
1,088 s (ECO), 30 s (final) and 40 s (views), then the sign-off command 16 minutes (17:34 to 17:50) and the own checks 4 minutes.

Result::

   verdict: SIGNOFF PASS gpmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff
   PASS floorplan
   PASS slvt
   PASS withdrawn
   PASS xcheck
   PASS scan
   PASS views
   7 passed, 0 failed

Its tree, route and ECO summaries, its sign-off figures, its port slack and its view check equal
those of the working build of the same commit at six threads (runs eco-10 and signoff-9) to the
digit. The tree stage gave release 1.1's figures (cts-6): ``clk`` mean insertion 284.0 ps and
spread 39.1 ps at SS, 628 hold buffers. Figures of its sign-off report
(``build/signoff/gpmr/report.json``; power and IR drop rest on the SRAMs' typical-only models and
are estimates):

========================================== ============== ==============
Figure                                     release 1.1    release 1.2
========================================== ============== ==============
setup, func, SS / TT / FF                  +11.3 / +161.3 +21.5 / +157.2
                                           / +214.1 ps    / +213.4 ps
hold, func, SS / TT / FF                   +15.2 / +10.9  +23.8 / +16.6
                                           / +3.4 ps      / +10.8 ps
hold, shift, SS / TT / FF                  +16.6 / +10.9  +23.8 / +16.6
                                           / +3.5 ps      / +11.0 ps
clk mean register arrival, SS              253.6 ps       253.6 ps
ctl_clk less clk, SS / TT / FF             +4.9 / +0.3    +4.9 / +0.3
                                           / -2.8 ps      / -2.8 ps
clock skew (sign-off's figure)             47.4 ps        47.4 ps
clock-pin slew at TT                       40.6 ps        40.6 ps
clock power at TT on the workload          4.71 mW        4.71 mW
total power at TT on the workload          127.1 mW       127.1 mW
cells, routed                              58,049         58,123
SLVT share                                 9.9%           9.9%
signal wire                                494,711 um     495,026 um
static IR drop, VDD                        1.27%          1.27%
Liberty views less flat timing, all pairs  not checked    -20.2 to -1.2 ps
========================================== ============== ==============

The worst setup path at SS is ``cost_a[20]_reg`` to ``u_sort_net.g_part[0].layer3[87]_reg`` and
the worst hold path at FF is ``ref_tdata[86]`` to ``u_ref_skid.entry[86]_reg``, where the ECO's
own timing read +21.5 and +11.2 ps (``build/flow/eco/paths.rpt``), so the ECO and sign-off now
agree within 0.4 ps on both. The view check (``build/signoff-checks/views``) gave, as views less
flat timing at the test top, -20.2 to -3.0 ps at SS, -16.0 to -2.1 ps at TT and -12.5 to -1.2 ps
at FF over the 78 timed pairs, and its table is in the integration notes (View check).

``make check-bad-inputs`` on the working build of the same commit caught all nine bad inputs,
among them OpenSTA's nominal model given as the views and the FF views given as SS.

A clean clone of commit 0400551 (the same build inputs, with run records) ran ``.ci/run`` with
six threads beside this run and printed ``11 passed, 0 failed``; it ended at 17:57, about 13 minutes after its start, whose time was not logged.

Not run here: DRC beyond the deck's own draw on this database (the four extra seeds ran on release
1.1's, whose routing this release keeps apart from the ECO's cells), and a top level of the
decoder itself.

The sign-off record (``runs/signoff.csv``) was renewed afterwards by ``signoff run
signoff/gpmr.toml --record`` on the working build of the same commit (run signoff-10, SIGNOFF
PASS), whose database gives release 1.2's figures; it held release 1.0's until then.
