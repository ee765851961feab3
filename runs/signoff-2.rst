signoff-2 and signoff-3: the sign-off run is OPEN with every miss listed
========================================================================

Run signoff-2 is ``signoff run signoff/gpmr.toml -j 8 --record`` on the tree of commit 29abae4
(the routed design of signoff-1, with ``signoff/pending`` holding one row for each miss). It wrote
the 18 main figures to ``runs/signoff.csv``::

   SIGNOFF OPEN gpmr (not signed off): 24 passed; open: routing, ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Run signoff-3 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on commit 29abae4. No flow stage ran
again, since no input of a stage had changed, so it ran the sign-off command and the project's
own checks on the same database (21 minutes)::

   verdict: SIGNOFF OPEN gpmr (not signed off): 25 passed; open: routing, ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff, see build/signoff-checks/signoff.log
   PASS floorplan
   PASS slvt
   PASS withdrawn
   PASS xcheck
   PASS scan
   5 passed, 1 failed

The sign-off step of ``make signoff`` passes on SIGNOFF PASS alone, so it fails while items are
open. The record check passed against signoff-2's figures. Every figure equals signoff-1's:
setup at SS -248.4 ps, hold +1.8 ps at FF, 129.8 mW on the workload at TT (estimate), IR drop
3.24% on VSS (estimate), 524,798 um of signal wire.

The mutant run of signoff-3 caught 29 of 30 over all modules (one more set aside by rule) and 17
of 20 in control logic, above the bars of 85% and 70%. Its four survivors are misses of the bench
that still need better tests; none was proved to change no output::

   survivor 5 (all): rtl/prefix_accum.sv:180: u_prefix_accum.write_present[7] stuck at 1 in 'if (group_end) begin'
   survivor 92 (control): rtl/split_rank.sv:109: u_sort_net.pair_valid stuck at 1 in 'pair_valid & ~stays[i]'
   survivor 102 (control): rtl/window_read.sv:564: u_lane_array.g_column[0].u_column.load stuck at 1
   survivor 109 (control): rtl/sort_net.sv:128: rst_sync_n inverted in '~rst_sync_n', in the logic of u_sort_net.g_part[1].u_gate_stage3.enable

The three control survivors are those of signoff-function-1 under new numbers, since the list
follows the RTL. Survivor 5 is new in this draw. It turns on the slot-7 edge-cost field of every
write-out for a unit with fewer than eight candidates, where the specification asks for zero.
No port can see it: the field reaches only ``split_eval``, which forces the costs of slots at or
above the unit's count to the maximum, and every word that a unit reads is one it wrote itself.
A copy of the RTL with the mutant applied by hand ran all ten bench runs to BENCH PASS, with the
field nonzero in 4,881 of 5,328 writes of the ``ranks`` run. The command's own proof treats the
SRAM write data as an output, and its search for a reader of that field ran out of time, so it
stays a survivor. Only an assertion on the store's write data inside the block could catch it,
and none was added.

The three control survivors were checked the same way: each was applied by hand to a copy of the
RTL, with a shadow register that loads on the original enable, and all ten bench runs were run on
it with the sign-off command's Verilator command line. Every run passed, and the register that
the mutant reloads never differed at the cycle where its reader samples it:

=========  ==========  ==========================  ==================================================
Mutant     Bench runs  Register differed (cycles)  Differed when read
=========  ==========  ==========================  ==================================================
92         10 of 10    188,809                     0 of 853 rank-table copies
102        10 of 10    96,826                      0 of 145,652 cycles with ``stage_valid[1]`` high
109        10 of 10    462                         0 of 54,670 cycles with ``order_valid`` high
=========  ==========  ==========================  ==================================================

Mutant 92 loads ranking entry 53 on idle cycles only, where it copies entry 52, and the rank
table is copied at the edge of the last insertion, before the extra load shows. Mutant 102 reloads
lane column 0 every cycle, but its only reader samples it one cycle after the original load, when
both hold the same value. Mutant 109 reloads the second sorting part's third stage every cycle
outside reset, and its readers load only while ``order_valid`` is high, when the stage holds what
the original holds. That none of the four survivors can change a port in any input sequence rests on this
reasoning about their readers, not on a proof, and the command's own proof does not close them,
so they stay listed.
