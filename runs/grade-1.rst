Run grade-1: release 1.2's routed database timed at 833 ps
===========================================================

Release 1.2 (commit 59ec828) was built again from a clean checkout to its final database, with no change, and its routed database was timed at the 1.2 GHz grade with its own parasitics: the ECO's extraction (``build/flow/eco/gpmr.spef``), the constraints of both modes with ``CORE_PERIOD_PS = 833`` (the grade's 833 ps core clock, 1,666 ps control clock and 833 ps reset bound), one OpenSTA session for each corner and mode, SS, TT and FF. No stage was run again. The script is ``scripts/timing_classes.tcl`` (``make timing-classes CLASSES_ODB=... CLASSES_SPEF=...``) with the constraints files of this branch, which are release 1.2's with the period taken from ``CORE_PERIOD_PS``, and ``scripts/classes_table.py`` wrote the tables. The SRAMs have typical-only views, derated by 10%, so every figure that passes through a macro is an estimate.

How paths are counted
---------------------

Every setup endpoint is read once, by its worst path. A path is put in a clock group by its launch and capture clocks: ``clk``, ``ctl_clk``, the crossings between them, inputs and outputs by interface (``ref``, ``cand``, ``tmpl``, ``syn``, ``blend``, ``csr``, ``scan``), and the resets' maximum delay. Inside ``clk`` it is put in a class by its endpoint register's name: ``u_sort_net``, ``pair_cost`` and ``order_a``/``order_b`` are the sort network; ``u_split_eval`` and ``cost_a``/``cost_b`` the split evaluator with its edge-cost read; ``u_window_read``, ``lane_line`` and ``lane_template`` the window read; ``u_lane_array`` and ``difference`` the lanes; ``u_prefix_accum`` and ``edge_cost_write`` the prefix accumulator; ``u_split_rank`` the split rank; ``u_selector`` and ``blend_load_data`` the selector. A path that ends on a macro pin, or on a register that names no unit, takes the class of the macro it starts from (window banks and template stores: window read; edge-cost stores: split evaluator; result store: split rank; candidate store: selector) or of its start register, and the rest is control (link buffers, intake, loader, page control, ``csr``, resets). For each group the table gives the endpoints below +10 ps, their total negative slack, the worst path with its cell stages and its wire (the Manhattan length from each driver to the next pin on the path), the same endpoint's slack with every cell of that path swapped to its SLVT twin and timed again, and the group's worst hold slack.

The release 1.2 database
------------------------

Commit 59ec828 was checked out into a folder of its own with its own build folder and built with
``make final`` (four to twelve threads; its route stage was stopped three times to leave memory to
other runs and run again from the clock-tree database, which the flow keeps). The rebuilt database
is release 1.2's: the route stage's signal wire is 494,711 um as in route-4 and release-1.2, and
the final database has 58,123 cells. The timing then ran as::

   make timing-classes CORE_PERIOD_PS=833 CLASSES_ODB=<release 1.2>/build/flow/final/gpmr.odb \
     CLASSES_SPEF=<release 1.2>/build/flow/eco/gpmr.spef CLASSES_OUT=build/timing-classes/r12-833

Summary
-------

* At SS in func, 891 of 20,718 setup endpoints lie below +10 ps, with a TNS of -46.1 ns (-46,123 ps). The worst is -54.5 ps in the sort network (``cost_a[20]_reg`` to ``u_sort_net.g_part[0].layer3[87]_reg``), the figure that the plan gave.
* At TT and FF no endpoint lies below +10 ps: the worst setup is +81.2 ps at TT and +137.4 ps at FF. In shift mode no endpoint lies below +10 ps at any corner; the worst is the resets' 833 ps bound at +822.4 ps at SS.
* Hold does not depend on the period and reads as in release 1.2: at least +10.8 ps at FF in func and +12.6 ps in shift.
* By clock group: ``ctl_clk`` inside itself, ``ctl_clk`` to ``clk``, the ``csr`` ports and the resets have hundreds of ps left (G4's control budget of 1,639 ps costs them 152 ps and leaves +723.6 ps). No endpoint's worst path runs from ``clk`` to ``ctl_clk`` here: the ``csr`` read registers' worst paths start in ``ctl_clk`` itself, and the group is empty.
* Ports: the ``tmpl`` inputs miss by -21.9 ps (eight endpoints, the skid buffer's clock-gate enables), the unused scan inputs by -31.7 ps in func (one endpoint, ``scan_in`` to a chain's first flop through 162 um of wire, timed against the template link's 455 ps budget), and ``ref`` (+11.5 ps), ``blend_ready`` (+10.1 ps) and the ``cand`` outputs (+28.5 ps) are the next thinnest, as G2 foresaw.

Setup at SS in func, 833 ps
---------------------------

======================  ============  ========  =========  ======  ========  =================  ========
Group or class          Below +10 ps  TNS, ps   Worst, ps  Stages  Wire, um  Worst in SLVT, ps  Hold, ps
======================  ============  ========  =========  ======  ========  =================  ========
clk control             11            -245.3    -22.3      10      227       +113.8             +32.4
clk lanes               20            -890.5    -44.5      22      176       -3.4               +33.2
clk prefix accumulator  19            -220.4    -11.6      17      128       +38.9              +30.9
clk selector            0             0.0       +60.5      9       80        +112.7             +35.9
clk sort network        517           -28154.7  -54.5      19      142       -41.7              +25.1
clk split evaluator     57            -3037.4   -53.3      21      199       -7.7               +34.3
clk split rank          240           -12930.1  -53.9      22      214       +9.8               +23.8
clk window read         18            -438.2    -24.3      13      155       +38.8              +34.2
ctl_clk                 0             0.0       +723.6     1       32        +741.1             +34.9
ctl_clk to clk          0             0.0       +472.1     3       3         +516.3             +100.0
inputs blend            0             0.0       +10.1      5       106       +47.1              +48.6
inputs cand             0             0.0       +92.4      4       46        +123.4             +49.4
inputs csr              0             0.0       +260.5     9       34        +309.6             +45.4
inputs ref              0             0.0       +11.5      4       132       +65.1              +41.0
inputs scan             1             -31.7     -31.7      2       162       +21.7              +51.3
inputs syn              0             0.0       +192.2     6       140       +229.4             +34.0
inputs tmpl             8             -175.0    -21.9      3       194       -2.3               +72.6
outputs blend           0             0.0       +81.5      6       169       +127.8             +90.0
outputs cand            0             0.0       +28.5      6       253       +80.0              +128.3
outputs csr             0             0.0       +463.8     5       118       +493.4             +92.2
outputs ref             0             0.0       +44.3      7       265       +106.5             +180.8
outputs syn             0             0.0       +109.1     7       184       +168.8             +250.7
outputs tmpl            0             0.0       +39.6      5       206       +83.0              +170.6
resets                  0             0.0       +822.4     1       23        +826.4             -
======================  ============  ========  =========  ======  ========  =================  ========

Ports by interface, setup at SS and hold at FF, 833 ps
------------------------------------------------------

=============  ===============  ==============
Ports          Setup at SS, ps  Hold at FF, ps
=============  ===============  ==============
inputs blend   +10.1            +14.7
inputs cand    +92.4            +16.8
inputs csr     +260.5           +16.2
inputs ref     +11.5            +10.8
inputs scan    -31.7            +14.1
inputs syn     +192.2           +10.8
inputs tmpl    -21.9            +28.7
outputs blend  +81.5            +46.8
outputs cand   +28.5            +64.2
outputs csr    +463.8           +45.4
outputs ref    +44.3            +96.3
outputs syn    +109.1           +124.9
outputs tmpl   +39.6            +94.4
=============  ===============  ==============

Closure plan
------------

What the table says of each class, and where it goes:

* Synthesis: the mapping script (``flow/abc_delay.script``) maps for the least delay and has no delay target, so ``abc -D 833`` cannot change the netlist; it was run at 833 ps for the record and gave release 1.2's netlist byte for byte (runs/grade-2.rst). Synthesis is no lever here, and no class is sent to it.
* Placement and its repairs: every class below +10 ps starts from a placement and repairs that were made for 909 ps. The worst paths are 10 to 22 stages over 130 to 230 um, and the ports' worst paths cross 130 to 200 um from their pins; placement at 833 ps with ideal clocks, OCV, uncertainty, scan flops and clock gates in, and the tree stage's and global route's repairs at 833 ps, go first for all of them, the ``tmpl``, ``ref`` and ``blend_ready`` paths (G2) and the ``split_rank`` clock-gate enables among them.
* Threshold voltage: the ECO's SLVT swaps on what the repairs leave. With every cell of its worst path in SLVT, control, the prefix accumulator, the window read and split rank read +9.8 to +113.8 ps and close; the split evaluator (-7.7 ps) and the lanes (-3.4 ps) come within reach only with some of the other moves; the sort network (-41.7 ps, already largely SLVT) and the ``tmpl`` inputs (-2.3 ps) cannot close by threshold voltage alone and depend on placement and repair.
* RTL: only if the sort network, the lanes or the ``tmpl`` inputs still miss after placement, the repairs and the ECO at 833 ps. The sort network has no cycle to spare inside the Rank stage as planned, but the selection is at 4 of 5 cycles and the 64x64 unit at 704 of 960, so a stage there would be allowed; the ``tmpl`` enable would move behind a register only with the skid buffer's protocol reworked.

What the plan gave (runs/grade-2.rst, release-2.0): placement at 833 ps met with ideal clocks, the tree stage met after its repair, global route's repair took -54.8 ps to met, and after the ECO (258 SLVT swaps, 10.5% SLVT in all) sign-off reads +20.6 ps at SS, the worst now in the lanes and the sort network at +21.2 ps. The ``tmpl`` inputs end at +27.5 ps, ``ref`` at +32.6 ps and ``blend_ready`` at +39.3 ps. No class needed the RTL.
