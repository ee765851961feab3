release-1.0: make signoff from a clean clone gives SIGNOFF PASS
===============================================================

A clean clone of commit d9b0581, with an empty build folder, ran ``make signoff THREADS=8`` from
02:35 to 04:34 UTC (1 hour 59 minutes, of which its detailed route was held for 8 minutes while
another router ran on the machine). Before the run reached the sign-off step the clone was brought
to commit dace6af, which changes only ``runs/signoff.csv`` (the figures that signoff-5 recorded);
no flow, constraint or RTL file differs between the two commits. Stage times in seconds::

   synth 44  floorplan 5  pdn 37  scan 5  place 204  cts 219  route 3214  eco 1929  final 38  views 46

The sign-off command and the project's own checks::

   SIGNOFF PASS gpmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff
   PASS floorplan
   PASS slvt
   PASS withdrawn
   PASS xcheck
   PASS scan

The clone's route and ECO summaries are identical to those of runs route-3 and eco-6 in the working
build, and so is its routed picture, so the figures of the README (run signoff-5) are those of the
clean build. The sign-off figures it printed agree with them::

   figures: ... synth_cells=55224 die_area_um2=46441 core_area_um2=45489 cell_area_um2=8386.4 wire_length_um=4.9887e+05

``signoff run signoff/gpmr.toml --release`` on the working build's database of the same commits
gave ``SIGNOFF PASS gpmr: 29 passed``, with nothing open.
