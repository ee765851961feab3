Run power-2: release 3.0's power with the SRAM clocks gated by access
=======================================================================

Release 3.0's database (the working build of commit ab5ba41, whose flow inputs are those of the
release commit 0c362aa) was signed off at both grades with ``--record``, and its power check ran the
testbench's workload at TT with extracted parasitics, as release 2.0's did. The tables below were
printed by ``scripts/power_table.py``, with run release-2.0's sign-off folders before and the
working build's ``build/signoff/gpmr_1200`` and ``build/signoff/gpmr`` after::

   python3 scripts/power_table.py RELEASE_2_0/gpmr_1200 build/signoff/gpmr_1200
   python3 scripts/power_table.py RELEASE_2_0/gpmr build/signoff/gpmr
   python3 scripts/power_table.py build/signoff/gpmr_1200 --cases tests/cases/workload

Every power figure rests on the SRAMs' typical-only models and is an estimate. The macro models
charge 1.345 pJ on each edge of their clock pin and nothing when the pin is still, so a macro
whose clock is gated off draws no clock energy here. A real SRAM's clock energy when deselected is
smaller than its access energy but not zero, so the saving on silicon is smaller than this run
gives.

The block draws 71.59 mW at 833 ps, against 135.19 mW for release 2.0 and the target of at most
100 mW, and 69.13 mW at 909 ps, against 127.41 mW. Run power-1 projected 73.2 mW at 833 ps. The
24 clock pins take 15.49 mW, as projected. The clock tree draws 4.15 mW against 5.35 mW, a change
that was not broken down further.

Groups at 833 ps and 909 ps, before and after:

==========================  =============================  ============================
Group                       before, gpmr_1200, 833 ps, mW  after, gpmr_1200, 833 ps, mW
==========================  =============================  ============================
SRAMs                       119.96                         57.75
clock tree                  5.35                           4.15
registers                   3.47                           3.50
logic                       6.42                           6.20
block                       135.19                         71.59
leakage, within the groups  3.21                           3.21
==========================  =============================  ============================

==========================  ========================  =======================
Group                       before, gpmr, 909 ps, mW  after, gpmr, 909 ps, mW
==========================  ========================  =======================
SRAMs                       113.44                    56.43
clock tree                  4.90                      3.81
registers                   3.18                      3.21
logic                       5.89                      5.69
block                       127.41                    69.13
leakage, within the groups  3.21                      3.21
==========================  ========================  =======================

Each macro at 833 ps, before and after. The duty is the fraction of the workload in which the
macro's ``ce_in`` is high, and the clock pin's rate after is its toggle rate over that of the core
clock, which equals the duty: each macro is clocked on its access cycles and on no other.

===================  ===========  ==========  ====================  ===================  ===============  ==============  ====================
Macro                Duty before  Duty after  Clock pin before, mW  Clock pin after, mW  Rest before, mW  Rest after, mW  Clock pin rate after
===================  ===========  ==========  ====================  ===================  ===============  ==============  ====================
g_window_bank[0]     0.277        0.247       3.229                 0.798                0.147            0.139           0.247
g_window_bank[1]     0.293        0.271       3.229                 0.875                0.146            0.139           0.271
g_window_bank[2]     0.286        0.254       3.229                 0.820                0.139            0.136           0.254
g_window_bank[3]     0.278        0.252       3.229                 0.814                0.139            0.136           0.252
g_window_bank[4]     0.297        0.272       3.229                 0.879                0.164            0.148           0.272
g_window_bank[5]     0.281        0.248       3.229                 0.802                0.162            0.145           0.248
g_window_bank[6]     0.278        0.256       3.229                 0.825                0.158            0.145           0.256
g_window_bank[7]     0.286        0.257       3.229                 0.831                0.155            0.143           0.257
g_window_bank[8]     0.281        0.248       3.229                 0.802                0.150            0.140           0.248
g_window_bank[9]     0.288        0.267       3.229                 0.862                0.150            0.141           0.267
g_window_bank[10]    0.289        0.259       3.229                 0.837                0.150            0.141           0.259
g_window_bank[11]    0.278        0.249       3.229                 0.805                0.149            0.140           0.249
g_window_bank[12]    0.293        0.272       3.229                 0.878                0.172            0.151           0.272
g_window_bank[13]    0.286        0.253       3.229                 0.817                0.168            0.149           0.253
g_window_bank[14]    0.275        0.251       3.229                 0.810                0.167            0.148           0.251
g_window_bank[15]    0.286        0.261       3.229                 0.842                0.170            0.151           0.261
g_template_store[0]  0.151        0.151       3.229                 0.488                0.134            0.133           0.151
g_template_store[1]  0.151        0.151       3.229                 0.488                0.135            0.134           0.151
g_edge_cost[0]       0.075        0.075       3.229                 0.242                0.141            0.138           0.075
g_edge_cost[1]       0.075        0.075       3.229                 0.242                0.133            0.131           0.075
g_edge_cost[2]       0.066        0.066       3.229                 0.213                0.138            0.136           0.066
g_edge_cost[3]       0.066        0.066       3.229                 0.213                0.131            0.131           0.066
u_result_store       0.082        0.082       3.229                 0.264                0.129            0.129           0.082
u_candidate_store    0.013        0.013       3.229                 0.041                0.130            0.129           0.013
all 24                                        77.50                 15.49                3.55             3.36
===================  ===========  ==========  ====================  ===================  ===============  ==============  ====================

The window banks' duty falls from 0.285 to 0.257 on average, the value that run power-1 computed
for the new read decode. A read enables two banks when its sample shift is 0 or 1 and four
otherwise, and the activity's bank-cycles equal the count from the workload case exactly:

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
bank-cycles in the activity         39256
===========================  =====  =========================  =================

The other macros keep their duty, since only the window read's decode changed. The workload holds
twelve 64 x 64 units of eight candidates (run power-1), so the higher duty of the rank side at small
units (design review, P4) is not exercised by it. By the plan's arithmetic a sustained stream of
8 x 8 units raises the result store and the two ranked edge-cost stores to about 41% duty, against
7 to 8% here, which would add about 3 x 0.33 x 3.23 = 3.2 mW of clock-pin power at 833 ps. That
case was not simulated.

Not run: power at SS or FF, and power with any other workload than the testbench's.
