xcheck-race-1: the four-state check's control reset race, before and after the input qualification
=====================================================================================================

``scripts/xcheck_sim.sh`` (``make xcheck``) at commit 8226ca2, run on two synthesized netlists of
the same flow settings: the one of commit de16f53 (release 3.0's RTL, whose link and AXI4-Lite
inputs were gated by the reset synchronizers' asynchronously cleared outputs) and the one of
commit eeadaf4 (the same inputs qualified by the delayed resets alone). Both netlists hold 8,651
core-domain and 43 control-domain flip-flops.

The check's two race phases each write ENABLE 0 to CTRL while the first header of four units
reaches the candidate intake of an idle core. The control synchronizer's output is forced unknown
from 30 ps before the ``ctl_clk`` edge on which ``csr`` takes the write to 30 ps after it, with
``ctl_rst_n`` low from the same instant, and the delay flip-flop behind it is then held at 1 (first
race, units 4 to 7) or 0 (second race, units 8 to 11) for one ``ctl_clk`` cycle. CTRL.ENABLE is
watched on every ``clk`` cycle from the race to 20 cycles after the units' last blend beat, and the
core registers that were known before the race on every cycle from the race to 10 ``clk`` edges
after it.

========================= ==================================== ====================================
Line                      de16f53 netlist                      eeadaf4 netlist
========================= ==================================== ====================================
``ctrl_enable``           8,088 samples, 10 unknown: FAIL      1,702 samples, none unknown: PASS
core registers            32 samples, 20 unknown: FAIL         32 samples, none unknown: PASS
link readies, blend valid about 8,100 of 9,742 samples         none unknown: PASS
                          unknown: FAIL
traffic                   3 errors (no blend beat for units    PASS, 12 blend beats equal to the
                          4 to 11): FAIL                       case set
result                    8 passed, 8 failed                   16 passed, 0 failed
========================= ==================================== ====================================

On the earlier netlist, ENABLE was unknown on 10 ``clk`` samples, five of them from the first race edge on,
until the control reset reached ``csr``. The candidate intake took the unknown as its header
accept, and the core stayed unknown from there on: only 375 core registers were known before the
second race. Later
synthesis of tests/faults/ctl_link_inputs.patch on the present RTL gives a netlist equal to the
earlier one, byte for byte, and ``make check-bad-inputs`` runs the check on it.

Before the watch on the core was cut to 10 edges, both netlists showed 46 of ``window_read``'s
registers (its first staging word and its select and step registers) unknown for about six cycles,
from about 18 ``clk`` cycles after the units' first header, and the same registers did so in a run
of the present netlist with the CTRL write and no reset at all. That is a property of the
four-state simulation at the start of a unit on an idle core, not of the race; it was not traced
further, and the blend beats stayed equal to the case set.
