drc-seeds-3: the drc check on further windows of the release 3.0 database
============================================================================

The drc check runs the kit's deck on 101 of the die's 504 windows of 10 um. On the working build
whose routed database and GDS are release 3.0's (the flow inputs of commit 0c362aa), it ran four
more times, each with a seed of its own, at one core each, beside the clean clone's build::

   signoff run signoff/gpmr_1200.toml --only drc --seed N -j 1 --out build/drc-seed-N    (N = 5 to 8)

Each run gave ``SIGNOFF PARTIAL`` with the drc check passed (3 of 3 items, 50 to 54 minutes each):
no marker outside the rules that stock blocks break too, no wire, via or pin of the database
missing from the GDS, no cell that differs between the GDS and the database. Markers by run, all in
the deck's stock rules (``scripts/drc_windows.py``; the draw is that of sign-off run signoff-12's
``--record`` run of ``gpmr_1200``)::

   run                 windows  markers  rules
   signoff-12 (draw)       101   60,528  17
   seed 5                  101   61,761  16
   seed 6                  101   61,499  17
   seed 7                  101   60,039  16
   seed 8                  101   61,027  16

Rules seen: GATE.ACTIVE.S.4 (one marker in the draw and in seed 6), GATE.S.1, LIG.LISD.S.7,
LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2, the same rules as on release 2.0's database
(runs/drc-seeds-2.rst). Sign-off counted every one of them as a stock marker.

Windows covered: by the estimate of ``scripts/drc_windows.py``, which places each clip on the
10 um grid from the bounding boxes of its shapes, the five draws covered 170 distinct windows of
the 504. The other windows were not checked on this database.
