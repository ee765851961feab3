eco-12 and eco-13: a hold path lifted only by load
=====================================================

The flow of commit eeadaf4 was built from an empty build folder at 833 ps (runs place-9, cts-12,
route-6 and eco-12), and sign-off with ``--record`` passed at both grades on it (run signoff-13).
Hold at FF in both modes was +4.7 ps, under the release's aim of +5 ps, on two paths in
``split_eval``::

   Startpoint: u_split_eval.head_left[122]_reg
   Endpoint: u_split_eval.total_left[122]_reg
        8.2083    0.0538    0.0464    0.1910 ^ u_split_eval.head_left[122]_reg/QN (SDFHx1_ASAP7_75t_L)
        0.6276    0.0130    0.0111    0.2021 v _52505_/Y (INVx1_ASAP7_75t_L)
                                      0.0047   slack (MET)

The launch and capture flops hang on different region drivers, and the capture clock arrives 45 ps
later at FF. The ECO's hold repair had listed this endpoint first, at +4.6 ps on the route stage's
extracted wires, and ended with +11.0 ps at worst, but no cell of its own went on the path. It had
put a hold buffer on another branch of the launch flop's output, and the estimated wire to that
buffer raised the output's load from 8.2 to 11.2 fF (a session that repeated the repair on the
route stage's database read the path at +12.7 ps with that load). Once the ECO's nets were routed
and extracted, the load was 8.2 fF again, and so was the slack.

The ECO now notes the endpoints below its hold target (6 ps) before the repair. After the repair,
each of them whose worst path holds no new cell gets an HB1xp67 at its pin, provided its setup at
SS keeps 100 ps (``endpoint_hold_cell`` and ``endpoint_hold_setup`` in flow/settings/eco.tcl).
Run eco-13 placed two::

   eco: delay cell at u_split_eval.total_left[122]_reg/D, 632.2 ps of setup
   eco: delay cell at u_split_eval.total_left[123]_reg/D, 634.7 ps of setup

========================================= =================== ===================
Figure                                    eco-12, signoff-13  eco-13, signoff-14
========================================= =================== ===================
hold, func and shift, SS / TT / FF        +26.3 / +16.9 /     +26.3 / +16.9 /
                                          +4.7 ps             +10.4 ps
setup at SS, 909 ps / 833 ps              +96.4 / +20.4 ps    +96.4 / +20.4 ps
ECO cells (SLVT swaps)                    108 (158)           110 (158)
DRC after the ECO's route                 0                   0
========================================= =================== ===================

The other stages were not run again: the ECO stage's inputs changed, so make rebuilt the ECO,
final and views stages from the route stage's database.
