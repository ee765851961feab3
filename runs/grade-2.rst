Run grade-2: the flow closed at 833 ps
======================================

Commits b820a8e and d0a4a6b (the flow at ``CORE_PERIOD_PS = 833``), built from synthesis to the ECO in the working build at six to eight threads, with the ECO margins of release 1.2. The stages before the ECO are b820a8e's; d0a4a6b changed the ECO alone, after the first sign-off of this database (below). Every figure here is the flow's own timing, with the SRAMs' typical-only views derated by 10% (estimates), and names the stage report it comes from under ``build/flow/``. Sign-off's figures of the same database are in runs/release-2.0.rst.

What each stage was given
-------------------------

* Synthesis: ``abc -D 833``. The mapping script (``flow/abc_delay.script``) maps for the least delay and has no delay target, so the netlist is byte for byte release 1.2's (55,224 cells, 7,059.2 um2; ``cmp`` of the two ``synth/gpmr.v``). Mapping is therefore no lever at this grade, and none was taken.
* Floorplan: the frozen die and core polygons as figures (G1). The synthesized cells fill 51.8% of the 38,997 um2 core, as before.
* Placement: timing-driven global placement, the scan stitch, electrical repair and setup repair with a 10 ps margin, all against the 833 ps constraints with ideal clocks, scan flops, clock gates, OCV and uncertainty in.
* Clock tree, routing and ECO: release 1.2's scripts and settings, at 833 ps. The route stage now reads the constraints again on the global routes and once more after extraction, so the port delays' reference register is chosen on wires before its repairs, as the ECO does.

Stage by stage, at SS (setup) and at both corners (hold)
--------------------------------------------------------

=============================== ============== ============== ========== ============ ===========
Stage                           Setup WNS, SS  Setup TNS, SS  Hold WNS   Cells        SLVT
=============================== ============== ============== ========== ============ ===========
placement, ideal clocks         met (+2.8)     0              -7.9 (SS)  61,533       9.2%
tree, before repair             -204.8         -61,290.9      -51.8 (SS) .            .
tree, after repair              met (+10.2)    0              met        .            .
global route, before repair     -54.8          -7,087.8       met        .            .
routed and extracted            met (+1.8)     0              -1.3 (SS)  .            .
ECO (d0a4a6b)                   met (+20.6)    0              met        59,355       10.5%
=============================== ============== ============== ========== ============ ===========

The placed worst (+2.8 ps, three endpoints below +10 ps, all in the lanes) and the routed worst (+1.8 ps, ``prefix_accum``) come from ``scripts/timing_classes.tcl`` on each stage's database, with ideal clocks at placement and the route stage's own extraction after routing (``make timing-classes``; the stage summaries print a met setup as 0.0).

The tree stage at 833 ps met setup at SS with its 10 ps margin and hold at SS and FF, and kept release 1.1's tree targets: ``clk`` mean insertion 283.7 ps at SS with a spread of 44.1 ps at the registers (152.8 ps and 31.0 ps at FF), ``ctl_clk`` 0.6 ps from it at SS and 1.4 ps at FF, 223 clock gates with 940 clones, no gated register farther than 30 um from its gate, 71 regions, and 677 hold buffers. Before its repair the tree stage read -204.8 ps; the repair's last misses were the insertion ranking's entry clock-gate enables in ``split_rank`` (a 22-bit comparison chain into an ICG enable whose clock arrives one gate ahead of the registers), which it closed by sizing and SLVT, with no RTL change. The clock gates' spread at the registers (44.1 ps against the 58 ps target) left no reason to regroup or resize the gates at this grade.

Global routing had no overflow. The route stage's setup repair took global route from -54.8 ps to its 5 ps margin, detailed routing ended with no violation and 498,682 um of signal wire, and on extracted wires ``clk`` has a mean insertion of 270.6 ps at SS with a spread of 50.6 ps (146.3 ps and 36.6 ps at FF), ``ctl_clk`` 1.1 ps later at SS and 0.1 ps at FF. 79 hold buffers were added at global route.

Ports by interface (G2)
-----------------------

Setup at SS and hold at FF of each port interface's worst path, in ps, from ``scripts/timing_classes.tcl`` (placement with ideal clocks; route with propagated clocks on the route stage's extraction). Release 1.2's database at 833 ps is in runs/grade-1.rst.

=============  ================  ===============  ================  ===============
Ports          Placed, setup SS  Placed, hold FF  Routed, setup SS  Routed, hold FF
=============  ================  ===============  ================  ===============
inputs blend   +187.3            +47.6            +39.1             +17.2
inputs cand    +140.0            +7.5             +93.9             +13.8
inputs csr     +367.5            +16.7            +207.0            +12.4
inputs ref     +131.1            +1.1             +32.0             +8.0
inputs scan    +157.5            -15.1            +106.4            +2.6
inputs syn     +189.2            +3.3             +114.8            +8.9
inputs tmpl    +48.9             +0.8             +27.3             +25.2
outputs blend  +93.1             +45.0            +140.1            +46.1
outputs cand   +40.2             +66.0            +74.1             +66.6
outputs csr    +440.6            +44.6            +478.8            +47.1
outputs ref    +49.8             +91.2            +90.7             +106.9
outputs syn    +81.7             +139.8           +144.7            +105.0
outputs tmpl   +29.9             +96.5            +75.4             +88.0
=============  ================  ===============  ================  ===============

The template inputs, the class that release 1.2's database misses at 833 ps, end at +27.3 ps after routing. Their worst path runs from ``tmpl_valid`` through its port buffer, three gates and a repair buffer to the enable of a clone of the template skid buffer's entry gate, over 199 um of wire; the repairs at 833 ps sized the port buffer up to BUFx4f and put it and the three gates in SLVT. The placed hold figures are before any hold repair, with ideal clocks.

Classes after routing, SS, func
-------------------------------

======================  ============  =======  =========  ======  ========  =================  ========
Group or class          Below +10 ps  TNS, ps  Worst, ps  Stages  Wire, um  Worst in SLVT, ps  Hold, ps
======================  ============  =======  =========  ======  ========  =================  ========
clk control             0             0.0      +14.1      16      218       +52.1              +29.9
clk lanes               2             0.0      +2.3       17      130       +12.3              +34.5
clk prefix accumulator  1             0.0      +1.8       14      124       +107.8             +29.8
clk selector            0             0.0      +107.0     8       314       +190.9             +33.4
clk sort network        0             0.0      +11.2      23      92        +34.7              +29.9
clk split evaluator     1             0.0      +8.8       21      96        +74.5              +26.0
clk split rank          0             0.0      +13.4      19      154       +61.6              +24.7
clk to ctl_clk          0             0.0      +289.4     7       95        +334.2             +37.5
clk window read         0             0.0      +21.6      16      164       +79.0              +32.0
ctl_clk                 0             0.0      +713.3     1       33        +732.3             +33.1
ctl_clk to clk          0             0.0      +480.2     3       2         +523.8             +111.8
inputs blend            0             0.0      +39.1      5       128       +70.8              +48.4
inputs cand             0             0.0      +93.9      4       49        +126.1             +51.3
inputs csr              0             0.0      +207.0     10      11        +268.6             +38.4
inputs ref              0             0.0      +32.0      4       136       +66.5              +40.6
inputs scan             0             0.0      +106.4     1       86        +130.3             -2.1
inputs syn              0             0.0      +114.8     6       171       +154.4             +20.7
inputs tmpl             0             0.0      +27.3      5       199       +33.5              +45.3
outputs blend           0             0.0      +140.1     6       141       +166.9             +93.3
outputs cand            0             0.0      +74.1      6       252       +111.3             +128.2
outputs csr             0             0.0      +478.8     4       36        +506.4             +95.5
outputs ref             0             0.0      +90.7      7       262       +135.1             +210.2
outputs syn             0             0.0      +144.7     7       203       +191.4             +205.6
outputs tmpl            0             0.0      +75.4      5       208       +107.7             +164.6
resets                  0             0.0      +821.3     1       12        +825.2             -
======================  ============  =======  =========  ======  ========  =================  ========

The lanes' worst path (+20.6 ps at SS after the ECO) runs from ``lane_line`` through the interpolation of one lane, 21 stages over 104 um; the sort network's (+21.2 ps) runs through 22 stages of compare-exchange over 76 um and reads only +24.0 ps with every one of its cells in SLVT, so it is the class with the least room left for threshold voltage (``make timing-classes`` on the final database with sign-off's extraction, run release-2.0).

ECO
---

The ECO swapped 258 cells to SLVT in two rounds (setup WNS at SS from +1.8 to +12.3 and then +20.6 ps, its 20 ps margin), leaving no setup miss, no electrical violation and ten hold endpoints below its 6 ps target. Its repair round added, resized or moved 185 cells (the hold repair to its 11 ps margin and the port buffers below), rerouted 986 nets with no router violation, and left setup and hold met at SS and FF on its own extraction. The two trees ended 1.1 ps apart at SS and 0.1 ps at FF, so the control line was not trimmed. The routed block has 59,355 cells, 6,229 of them SLVT (10.5%, the project's own check), against the 20% planned and the 25% limit, and 933 hold buffers in all.

The first ECO of this database (at b820a8e) differed only in having no port-buffer step. Sign-off of that database at both grades (run signoff-10b, not kept as a record) failed two items at each grade, both on one pin: ``scan_in[5]`` met its chain's first flop, ``cost_b[145]_reg/SI``, with no buffer (``port_buffers``), and that path missed hold by 0.6 to 5.1 ps at SS, TT and FF in both modes. Every other check passed at both grades, setup at SS among them with +20.6 ps at 833 ps. Placement's ``buffer_ports`` leaves the scan inputs out, since they have no load until the chains are stitched; in the other chains the later repairs had buffered the long wire to the first flop, but chain 5's first flop lay near its pin. The ECO (d0a4a6b) now puts a buffer beside every input pin whose net meets logic without one: ``scan_in[5]`` and ``scan_in[7]`` (whose first flop was reached through a hold buffer alone). Placement was left as it is, so that the database keeps its placement, tree and routing; the fix belongs in ``flow/scan_stitch.tcl`` at the next placement.

Sign-off of the ECO's database
------------------------------

``make signoff`` on the working build of d0a4a6b (run signoff-11) gave, at both grades, every check passed but ``record``, whose figures were still release 1.2's; ``signoff run --record`` for each configuration then gave ``SIGNOFF PASS gpmr: 28 passed`` and ``SIGNOFF PASS gpmr_1200: 28 passed``, and commit 0793ac8 holds the record. Setup at SS is +20.6 ps at 833 ps and +96.6 ps at 909 ps, hold at least +11.0 ps at every corner in both modes, and the clean clone of 0793ac8 is run release-2.0 (runs/release-2.0.rst).
