signoff-5: SIGNOFF PASS on the eco-6 database
=============================================

Run eco-6 (commit 199bde4, ``make eco THREADS=8``) repeated eco-5 on route-3 with the database
written straight after the ECO's detailed route: 29 slew misses and 65 hold endpoints inside the
margin repaired, 865 nets routed again, no router marker, setup and hold met at SS and FF after
extraction, ``scan_en`` eight buffers deep. Run final-3 (``make views``) added fill, streamed the
GDS and wrote the hand-off views, pin table included.

Run signoff-5 is ``signoff run signoff/gpmr.toml -j 8 --record`` on that database, at commit
d9b0581::

   SIGNOFF PASS gpmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  routing      7 of 7 items passed, 803 s
   PASS  drc          3 of 3 items passed, 998 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
           note: 60573 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 283 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The run recorded its figures in ``runs/signoff.csv`` (record is not applicable in a recording run).

=============================================== ======================= =======================
Figure                                          signoff-4               signoff-5
=============================================== ======================= =======================
verdict                                         FAIL                    PASS
router markers read by the routing check        31,175                  0
setup slack, func, SS / TT / FF (ps)            +18.6 / +158 / +208     +18.6 / +158 / +208
hold slack, worst (ps)                          +1.5 (shift, FF)        +1.5 (shift, FF)
static IR drop, VDD (estimate)                  1.27%, 8.9 mV           1.27%, 8.9 mV
power at TT on the workload (estimate, mW)      129.3                   129.3
=============================================== ======================= =======================

The project's own checks on the same database (run own-checks-2, the commands of ``make signoff``
run by hand): floorplan check 25 passed, 0 failed, 0 open; SLVT share 9.8% of 58,873 cells;
withdrawn macro absent from 18 files; scan shift simulation of the final netlist with the tree
stage's chains, 9 passed; four-state check, 14 passed.

Not covered here: the SRAMs are black boxes in DRC and LVS, the kit has no LVS deck, and the DRC
deck ran on a sample of 101 of 504 windows.
