cts-5: scan chains stitched by clock leaf after the regions are cut
===================================================================

The clock-tree stage now writes two reports (``flow/tree_report.tcl``): the hold buffers of the
stage by class, each chain traced from its start point to its endpoint, and the clock arrival at
each stage of the tree at SS and FF. Read on the cts-4 database, the first report showed where
the 3,431 hold buffers went::

   class                                         buffers  endpoints
   input port to register                            486        512
   register to macro input pin                        86        354
   register to register, other gate or branch        309        724
   scan path (SI pins)                              2550       2624

The scan shift paths took three quarters of them. The chains were stitched at placement along
10 um bands, before the tree stage cloned the gates and cut the core into regions of up to 60 um,
each with a driver and a tree of its own. Of the 8,682 shift hops, 2,528 ran between regions,
whose clock paths part near the root at about 110 ps at FF. The hold check of such a hop carries
the 5% derate of both branches and the uncertainty, about 26 ps, although the arrivals differ by
1.6 ps on average, and the 32 to 50 ps from one flop's QN to the next one's SI fell short by one
buffer.

Fix: ``flow/scan_restitch.tcl``, sourced by the tree stage once the regions are cut and before the
tree is built, stitches each chain again. A chain keeps its flops and its lockup latch, and its
flops are ordered region by region and gate by gate in the order in which the chain first met
them, so the chain still sweeps the core along its bands. The chains go to
``build/flow/cts/scan_chains.txt``, which the scan shift simulation of the final netlist reads.

Run iter2 (the placed database of commit 1834b2c, ``make cts``) and run cts-5 (commit 89a82a7,
the same database, the stage with its reports)::

   cts: scan chains stitched again by clock leaf, 2712 hops between regions before and 163 after, 0 buffers removed
   cts: 958 hold buffers

=============================== =========== ===========
Figure                          cts-4       cts-5
=============================== =========== ===========
hold buffers                    3,431       958
of them on scan paths           2,550       128
input port to register          486         390
register to macro input         86          119
register to register, branches  309         321
clk insertion, SS mean (ps)     391         385
setup and hold, SS and FF       met         met
=============================== =========== ===========

The scan shift simulation passed on all eight chains of the iter2 tree-stage netlist with the
restitched chain file (1,085 to 1,086 flops each, 0 output errors). The global route of iter2 met
setup at SS after repair, as fp-south did.

The largest class left is input port to register (390). Those buffers meet the port budgets' hold
at FF, where the input delay leaves the register little of the cycle. The second report gives
the tree's insertion at SS as 57 ps to the clock port, through the SDC's driving cell, 101 ps at
the root buffer's output, 213 ps at the region lines, 297 ps at the region drivers, 349 ps at the
gates and 385 ps at the registers, 7 to 10 buffers from the port to a gate. It was not shortened
in this run. The macros' clock pins lead the registers' mean by 14.7 to 48.0 ps at SS and by 1.1 to
28.9 ps at FF.
