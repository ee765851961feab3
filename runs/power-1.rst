Run power-1: release 2.0's power on the workload and the saving from gating the SRAM clocks
============================================================================================

Every power figure here is read from run release-2.0's sign-off outputs (``gpmr_1200`` at 833 ps
and ``gpmr`` at 909 ps, both at TT with extracted parasitics on the testbench's workload) by
``scripts/power_table.py``, which takes the unit mix and the window reads from the workload case.
No flow stage or sign-off run was made for this record. Power rests on the SRAMs' typical-only
models and every figure is an estimate. The release 3.0 figures are a projection by arithmetic,
and they stay so until release 3.0 has its own sign-off run.

Commands, in which ``SIGNOFF`` stands for run release-2.0's sign-off folder (``build/signoff`` of
its clean clone)::

   python3 scripts/power_table.py SIGNOFF/gpmr_1200 --projection --cases tests/cases/workload
   python3 scripts/power_table.py SIGNOFF/gpmr --projection --cases tests/cases/workload
   python3 scripts/power_table.py SIGNOFF/gpmr_1200 SIGNOFF/gpmr

The last command gives the group table of both grades. Given release 3.0's sign-off folder as a
second folder, the same script prints each macro's duty and power before and after.

Baseline
--------

The block draws 135.19 mW at 833 ps and 127.41 mW at 909 ps. Leakage is part of each group's
figure, and 3.09 mW of it is in the SRAMs.

==========================  =====================  ================
Group                       gpmr_1200, 833 ps, mW  gpmr, 909 ps, mW
==========================  =====================  ================
SRAMs                       119.96                 113.44
clock tree                  5.35                   4.90
registers                   3.47                   3.18
logic                       6.42                   5.89
block                       135.19                 127.41
leakage, within the groups  3.21                   3.21
==========================  =====================  ================

The macro Liberty views (``power/macro0.lib`` to ``macro2.lib``) charge 1.345 pJ on the rise and
on the fall of ``clk`` for all three shapes, with no ``when`` condition, so the charge does not
depend on ``ce_in``. At 2.69 pJ a cycle this gives 3.229 mW for each macro at 833 ps and 77.50 mW
for the 24 clock pins, 57% of the block. The macro instances in ``power/instances.tsv`` total
81.06 mW (77.59 mW internal, 0.37 mW switching, 3.09 mW leakage). The sign-off tool adds the
specification's per-macro figures (1.5 mW for each 128x64, 2.5 mW for each 64x256, 0.4 mW for the
32x46, 38.9 mW for the 24) to them. Their sum is the report's 119.96 mW, and the script fails if
the two disagree by more than 0.05 mW.

Each macro at 833 ps is listed below. The clock pin's power is its Liberty energy times the toggle
rate of its ``clk`` pin in ``activity/activity.tcl``, and the rest is the instance's remaining
power. The access duty is the fraction of the workload in which ``ce_in`` is high. The clock pin
rate is the pin's toggle rate divided by that of the core clock (2.4009e9 toggles per second).

===================  ===============  =============  ========  =========  ===========  ==============
Macro                Cell             Clock pin, mW  Rest, mW  Added, mW  Access duty  Clock pin rate
===================  ===============  =============  ========  =========  ===========  ==============
g_window_bank[0]     fakeram7_128x64  3.229          0.147     1.5        0.277        1.000
g_window_bank[1]     fakeram7_128x64  3.229          0.146     1.5        0.293        1.000
g_window_bank[2]     fakeram7_128x64  3.229          0.139     1.5        0.286        1.000
g_window_bank[3]     fakeram7_128x64  3.229          0.139     1.5        0.278        1.000
g_window_bank[4]     fakeram7_128x64  3.229          0.164     1.5        0.297        1.000
g_window_bank[5]     fakeram7_128x64  3.229          0.162     1.5        0.281        1.000
g_window_bank[6]     fakeram7_128x64  3.229          0.158     1.5        0.278        1.000
g_window_bank[7]     fakeram7_128x64  3.229          0.155     1.5        0.286        1.000
g_window_bank[8]     fakeram7_128x64  3.229          0.150     1.5        0.281        1.000
g_window_bank[9]     fakeram7_128x64  3.229          0.150     1.5        0.288        1.000
g_window_bank[10]    fakeram7_128x64  3.229          0.150     1.5        0.289        1.000
g_window_bank[11]    fakeram7_128x64  3.229          0.149     1.5        0.278        1.000
g_window_bank[12]    fakeram7_128x64  3.229          0.172     1.5        0.293        1.000
g_window_bank[13]    fakeram7_128x64  3.229          0.168     1.5        0.286        1.000
g_window_bank[14]    fakeram7_128x64  3.229          0.167     1.5        0.275        1.000
g_window_bank[15]    fakeram7_128x64  3.229          0.170     1.5        0.286        1.000
g_template_store[0]  fakeram7_128x64  3.229          0.134     1.5        0.151        1.000
g_template_store[1]  fakeram7_128x64  3.229          0.135     1.5        0.151        1.000
g_edge_cost[0]       fakeram7_64x256  3.229          0.141     2.5        0.075        1.000
g_edge_cost[1]       fakeram7_64x256  3.229          0.133     2.5        0.075        1.000
g_edge_cost[2]       fakeram7_64x256  3.229          0.138     2.5        0.066        1.000
g_edge_cost[3]       fakeram7_64x256  3.229          0.131     2.5        0.066        1.000
u_result_store       fakeram7_128x64  3.229          0.129     1.5        0.082        1.000
u_candidate_store    fakeram_32x46    3.229          0.130     0.4        0.013        1.000
all 24                                77.50          3.55      38.9
===================  ===============  =============  ========  =========  ===========  ==============

The access duties are the same at 909 ps, where each clock pin takes 2.959 mW and the 24 take
71.02 mW.

Workload
--------

The testbench's workload case (``tests/cases/workload``, written by ``model/make_cases.py``) holds
12 units. The testbench reads the unit count from ``counts.hex`` and each unit's size, candidate
count and edges from its header in ``cand.hex``. It sends the first unit alone and the other 11
back to back at full rate. The activity run (``+test=workload``) took 9,532 cycles of ``clk``
(7,940.78 ns) at 833 ps. Every unit is of the same kind:

=========  ==========  ============  =====
Unit size  Candidates  Edges         Units
=========  ==========  ============  =====
64x64      8           top and left  12
=========  ==========  ============  =====

The workload holds no small unit, so it is the case of lowest duty on the rank side. Sustained
8x8 traffic would raise the duty of the edge-cost stores and the result store (to about 41% by the
duty table of GPMR architecture, section SRAM clock gating (release 3.0)). That case was not run
for this record.

Window reads under the new decode
---------------------------------

At six lanes (``LANES`` 6) release 2.0's window read enables ``WINDOW_WORDS`` = 2 words of each of
two lines, four banks on every read. The new decode enables two banks when the read's sample
shift s (mod 8) is 0 or 1, since the seven samples then lie in one word of each line, and four
otherwise. The shift of a read is the candidate's alignment on the edge plus the group's base
position (0, 6, ..., 60), mod 8, and it is the same for the four line pairs of a group. The script
takes each unit's header and candidates from ``cand.hex`` with the reference model's
``decode_header`` and ``alignment`` and counts four reads for every candidate, edge and group. The
shift is therefore taken from the workload itself and is not assumed to be uniform:

===========================  =====  =========================  =================
Shift s mod 8                Reads  Banks, release 2.0 decode  Banks, new decode
===========================  =====  =========================  =================
0                            976    4                          2
1                            1092   4                          2
2                            944    4                          4
3                            1148   4                          4
4                            1016   4                          4
5                            1140   4                          4
6                            980    4                          4
7                            1152   4                          4
all                          8448   4.000                      3.510
bank-cycles with writes             43392                      39256
bank-cycles in the activity         43392
===========================  =====  =========================  =================

2,068 of the 8,448 reads (24.5%) have s of 0 or 1, close to the 25% of a uniform shift, and a read
enables 3.51 banks on average. The writes are one word per bank-cycle, 800 words a unit and 9,600
in all. Reads at four banks and these writes give 43,392 bank-cycles, and the sum of the 16
banks' ``ce_in`` duties times the workload's 9,532.7 cycles gives 43,391.8. The script checks that match before it applies the
decode's saving. The read side of the window banks' duty, averaged over the 16 banks and the
workload, falls from 0.222 to 0.194. A bank of the half being read was enabled on 50% of the Cost
walk's cycles and will be enabled on 43.9%. With the writes (0.063) a window bank's duty goes from
0.284 to 0.257.

Projection for release 3.0
--------------------------

Once the clock gate is in, a macro's clock pin sees one rise and one fall on each of its access
cycles and none otherwise. Its clock-pin power is then the present figure times its access duty.
By macro kind, at 833 ps (the sums of the script's projection table):

=====================================  ===============  ============  =========================
Macros                                 Clock pins now   Access duty   Clock pins gated
=====================================  ===============  ============  =========================
window banks (16)                      51.66 mW         0.284         14.70 mW, 13.30 mW with
                                                                      the new read decode
template stores (2)                    6.46 mW          0.151         0.98 mW
edge-cost stores (4)                   12.92 mW         0.066, 0.075  0.91 mW
result store                           3.23 mW          0.082         0.26 mW
candidate store                        3.23 mW          0.013         0.04 mW
all 24                                 77.50 mW         .             16.89 mW, 15.49 mW with
                                                                      the new read decode
=====================================  ===============  ============  =========================

The totals are below.

========================================  ===============  ===============
Block total on the workload, TT           833 ps           909 ps
========================================  ===============  ===============
release 2.0                               135.19 mW        127.41 mW
macro clocks gated, release 2.0's decode  74.58 mW         71.86 mW
and the new window read decode            73.17 mW         70.58 mW
========================================  ===============  ===============

The projected 73.2 mW at 833 ps is 46% below release 2.0 and meets the target of at most 100 mW
with 27 mW to spare. It lies slightly below the 75 to 85 mW expected in GPMR architecture, section
SRAM clock gating (release 3.0), because 15.5 mW of clock-pin power is left where that estimate
expected 17 to 27 mW. Two things lower it. The duties are averaged over the whole workload, and
the Cost walk reads on 8,448 of the workload's 9,532 cycles (89%). The other cycles are the loads
ahead of the first two walks, since the testbench sends the first unit alone and the rest only
after its result, and the ranking that follows the first and the last walk. The edge-cost stores'
duties also average 7.1% on this workload, against the 14% that the estimate's written page (19%)
and ranked pages (9%) give.
The new window decode saves only 1.4 mW here, because release 2.0 at six lanes already enabled
four banks a read, not six.

Of the projected 73.2 mW, 38.9 mW are the specification's per-macro figures. The sign-off tool adds
these whatever the activity, so gating cannot lower them.

What the projection leaves out or has not checked:

* The 24 clock gates' own power (a few tenths of a milliwatt) and any change in the clock tree are
  not counted. The net from each gate to its macro pin will toggle only on access cycles, while
  the gate's own clock pin still toggles on every cycle.
* The access duties are those of release 2.0's RTL, except for the window decode. No release 3.0
  activity or power run was made.
* Only 64x64 units are measured, as shown above.
* The SRAMs have typical-only models, and their clock charge is one flat figure per edge. A
  real SRAM's clock energy when deselected is smaller than its access energy but not zero. The
  saving on silicon is therefore smaller than this projection.

Checks of the script
--------------------

The script stops with a message and exit status 1 when a file is missing, a macro or one of its
``clk`` and ``ce_in`` pins is missing, an activity line cannot be parsed, a macro Liberty cannot be
found for a cell, or the per-macro figures do not add up to the report's SRAM figure. It also
stops when the case's window accesses do not match the activity. Each of these was run once on a
changed copy of the inputs. With ``g_window_bank[5]``'s ``ce_in`` line removed from a copy of the
833 ps activity file it printed::

   power table: .../no-ce/activity/activity.tcl has no activity for g_window_bank[5].u_sram.u_macro.ce_in

With line 1000 of a copy cut to one number it printed
``power table: .../bad-line/activity/activity.tcl:1000: cannot parse: set "::so::activity(_51913_.A)" {4.0e+08}``.
With ``tests/cases/short`` given in place of the workload it printed
``the window banks' activity gives 43392 bank-cycles, the case 56472 with release 2.0's decode and
52264 with the new one``.
