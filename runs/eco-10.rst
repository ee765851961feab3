gap-1 and eco-10: the port reference chosen on routed wires
=============================================================

The ECO repaired against its own timing, which read the syntax inputs' hold at FF about 6 ps better
than sign-off (runs/release-1.1.rst), so eco-8 and eco-9 raised its margins by that much. Run gap-1
looked for the cause on the final database of eco-9 (commit b57d188), with OpenSTA sessions of one
corner each that took the flow's ingredients and sign-off's one at a time: libraries, SPEF, session
order, case analysis on ``scan_en``, derates, clock reconvergence pessimism and the delay
calculator. The scripts of gap-1 were not kept, and the figures below are from its reports.

The libraries, the SPEF, the derates and the timer's settings each changed these paths by 0.000 ps.
The flow reads RVT Liberty as sign-off does not, but places no RVT cell, and sign-off's copy of the
sequential Liberty differs only in a ``when`` on the clock gate's falling arc. The flow's SPEF of the
final database is the same as sign-off's net for net. The whole difference was the register that
the port delays count from. ``at_mean_arrival`` picks the register nearest the clock's mean
arrival when the constraints are read, and the ECO read them straight after the database, before
any parasitics, so it picked ``u_tmpl_skid.entry[0]_reg`` for ``clk``, where sign-off, which reads
its SPEF first, picked ``u_split_eval.head_top[129]_reg`` at SS and ``head_top[111]_reg`` at FF.

========================================================== ======== ========= ============
Path (eco-9 database)                                      ECO      sign-off  difference
========================================================== ======== ========= ============
FF hold ``syn_data[10]`` to ``rank_lookup_index[4]_reg``   18.94    12.43     +6.51 ps
FF hold ``ref_tdata[86]`` to ``u_ref_skid.entry[86]_reg``  18.65    12.14     +6.51 ps
FF hold ``csr_araddr[4]`` to ``csr_rresp[1]_reg``          18.04    16.72     +1.32 ps
FF hold, output ``blend_data[33]``                         38.61    45.12     -6.51 ps
SS setup ``scan_in[5]`` to ``cost_b[156]_reg/SI``          30.03    40.82     -10.79 ps
SS setup, output ``cand_ready``                            113.79   103.01    +10.78 ps
SS setup ``cost_a[20]_reg`` to ``layer3[87]_reg``          21.78    21.78     0.00 ps
========================================================== ======== ========= ============

On the FF hold path of ``syn_data[10]`` only the launch term differs, the reference register's
early arrival, 156.01 against 149.50 ps. Register-to-register paths agree to 0.0001 ps, so the
release 1.1 setup miss at SS came from the margin, not from a gap. With the parasitics read ahead
of the constraints and both corners loaded, as the ECO loads them, the pick became
``u_split_eval.head_left[140]_reg`` and every port path lay within 0.8 ps of sign-off.

The fix
-------

``flow/eco.tcl`` reads the routed SPEF of both corners before the constraints, and the SDC view in
``flow/views.tcl`` reads the final SPEF before its mode's constraints, so the hand-off SDC names the
same reference register as sign-off. The route stage still reads its constraints before
extraction, so its own hold repair on input ports carries the old pick; the ECO repairs after it.
With the gap gone, each ECO margin is its target plus 1 ps (``flow/settings/eco.tcl``): setup and
the threshold-voltage swaps to 20 ps against the +18.6 ps target at SS, a round whenever a hold
slack lies below 6 ps, and hold repair to 11 ps, the route stage's 10 ps plus 1.

eco-10 (commit 59ec828), in the working build from route-4's routed database: the swaps took 52
cells to SLVT and left setup +21.5 ps at SS. The ECO then added 137 hold buffers and changed or
moved 146 cells, and routed 937 nets again. Its own timing ended at +21.5 ps of setup at SS and
+11.2 ps of hold at FF (``build/flow/eco/paths.rpt``). Sign-off (run signoff-9, ``make signoff``
in the working build, six threads)::

   SIGNOFF PASS gpmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup, func: +21.5 ps at SS, +157.2 at TT, +213.4 at FF
   hold, func: +23.8 ps at SS, +16.6 at TT, +10.8 at FF
   hold, shift: +23.8 ps at SS, +16.6 at TT, +11.0 at FF
   clk and ctl_clk mean: 253.6 and 258.5 ps at SS, 194.9 and 195.2 at TT, 161.4 and 158.6 at FF
   58,123 cells; SLVT 9.9%; clock power 4.71 mW; own checks 7 passed, the view check among them

The ECO's last figures now lie within 0.4 ps of sign-off's (setup +21.5 against +21.5 ps, hold
at FF +11.2 against +10.8 ps), where eco-9's read hold 6.5 ps better than sign-off. With the lower
hold margin the block has 1,924 cells fewer than eco-9's, and hold at FF is 10.8 ps against
12.1 ps, both above the +5 ps target.

======================================= ============ ============ ============
Figure                                  eco-9        eco-10       target
======================================= ============ ============ ============
setup, func, SS (sign-off)              +21.8 ps     +21.5 ps     +18.6 ps
hold, func, FF (sign-off)               +12.1 ps     +10.8 ps     +5 ps
hold, shift, FF (sign-off)              +10.9 ps     +11.0 ps     +5 ps
ECO's hold at FF less sign-off's        +6.5 ps      +0.4 ps      .
cells                                   60,047       58,123       .
SLVT share                              9.6%         9.9%         at most 25%
======================================= ============ ============ ============
