cts-7 to cts-11: the macro clock gates in the tree
==================================================

Release 3.0's tree stage at 833 ps, on the placement of commit cfff1eb with the macro clock gates
(``make cts`` in the working build, eight threads). Figures are SS late and FF early on estimated
wires, from ``build/flow/cts/cts.log``, ``macro_clock.rpt``, ``insertion_delay.rpt`` and
``summary.txt``. Runs cts-7, cts-8 and cts-10 were not kept past their logs.

Each macro's clock gate (ICGx4 or ICGx5, LVT or SLVT) stands beside the macro's clock pin where
release 2.0 had a buffer, and the tree sizes it so that the macro's clock leads the registers' mean
by 40 ps at SS. In release 1.1's tree the macro buffers took 45.5 ps from the trunk's last level to
the macro pin (cts-6). A gate takes about 51 ps there, and its sizes span only about 10 ps, so
the lead has to come from the trunk.

=====================================  ========  ========  ========  ========  ========
Figure (tree stage, SS)                cts-7     cts-8     cts-9     cts-10    cts-11
=====================================  ========  ========  ========  ========  ========
macro gates fed from                   leaves    level 1   macro     centre    macro
                                                 bare      leaves    leaves    leaves
macro lead, ps                         13 to 37  19 to 43  10 to 41  18 to 45  10 to 41
delay buffers ahead of macro gates     0         10        0         25        0
register mean insertion, ps            280 [1]_  286.9     282.6     311.6     282.6
register spread, ps                    63 [1]_   54.2      36.9      48.2      36.9
setup before repair, ps                -266.8    -279.0    -265.1    -269.7    -265.1
hold buffers                           stopped   654       570       664       570
=====================================  ========  ========  ========  ========  ========

.. [1] before the free registers and the control tree were balanced; the run was stopped there

In cts-7 the gates hung on the trunk's last level beside the region drivers, as the buffers had.
Even at ICGx5 SLVT for all 24 the leads fell 3 to 27 ps short. In cts-8 each gate was connected
straight to the level above its leaf. One level-1 net then carried 18 loads across the window
cluster, with 16 to 26 ps of wire, and the spread at the registers grew to 79 ps before balancing.
In cts-9 the gates of each leaf get a macro leaf buffer of their own at their centre, fed from the
level above, and the leaf buffers are sized on the mean lag of their macros before the gates are
sized. Fed from the trunk's centre instead (cts-10), the ten macro leaves loaded the centre net, and
the registers' mean rose to 311.6 ps, over the 300 ps target. cts-11 is cts-9's configuration
(``macro_leaf_lift`` 1), and it reproduced cts-9 line for line, so it is the database the route
stage takes.

cts-11's macro leaves are BUFx12f (nine) and BUFx16f (one), and its gates ICGx5 SLVT (16), ICGx4
SLVT (5) and ICGx5 LVT (3). Arrival by stage at SS::

   stage                        pins  ss min    mean     max    ff min    mean     max
   clk trunk level 2 outputs      16   190.2   197.1   206.6     105.3   111.0   119.7
   clk region driver outputs      68   231.1   238.4   247.2     124.3   131.1   140.2
   clk registers behind gates   8647   263.7   282.6   300.6     142.6   153.3   166.4
   clk macro gate inputs          24   179.6   200.7   212.5      99.5   114.7   122.5
   clk macro clock pins           24   241.1   251.9   272.5     131.5   141.2   157.7

The edge-cost, result and candidate stores and window banks 8, 9 and 12 to 15 lead by 37 to 41 ps.
Window banks 0 to 3, 7, 10 and 11 and the template stores lead by 21 to 28 ps, and window banks 4 to 6
by 10 to 14 ps (-2 to -4 ps at FF). The pin channels carry no rows (GPMR specification,
Floorplan), so the gates of window banks 4 to 6 and 12 to 14 stand 19 to 27 um from their macros'
clock pins at the end of the channel or across the macro, and that wire takes up to 22 ps. The
40 ps lead of the plan is therefore not met for 12 of the 24 macros. The tree stage met setup and
hold after repair at both corners, with the 10 ps margins.
