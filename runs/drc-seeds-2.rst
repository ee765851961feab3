drc-seeds-2: the drc check on further windows of the release 2.0 database
============================================================================

The drc check runs the kit's deck on 101 of the die's 504 windows of 10 um. On the working build
of commit d0a4a6b, whose routed database and GDS are release 2.0's (runs/release-2.0.rst), it ran
four more times, each with a seed of its own, at one core each, side by side with the clean
clone's build::

   signoff run signoff/gpmr_1200.toml --only drc --seed N -j 1 --out build/drc-seed-N    (N = 1 to 4)

Each run gave ``SIGNOFF PARTIAL`` with the drc check passed (3 of 3 items, 48 to 49 minutes each):
no marker outside the rules that stock blocks break too, no wire, via or pin of the database
missing from the GDS, no cell that differs between the GDS and the database. The GDS and the
layout are the same at both grades, so one configuration serves. Markers by run, all in the deck's
stock rules (``scripts/drc_windows.py``, which reads each run's ``drc/violations.txt`` and window
clips; the draw is that of sign-off run signoff-11's ``--record`` run of ``gpmr_1200``)::

   run                 windows  markers  rules
   signoff-11 (draw)       101   61,480  16
   seed 1                  101   61,767  17
   seed 2                  101   61,603  16
   seed 3                  101   62,043  15
   seed 4                  101   62,353  16

Rules seen: GATE.S.1, GATE.ACTIVE.S.4 (one marker in seeds 1 and 4), LIG.LISD.S.7, LIG.S.4-5,
M1.S.2, M1.S.6, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2, the same rules as on release 1.1's database (runs/drc-seeds.rst).
Sign-off counted every one of them as a stock marker (``drc_stock_markers``), so no marker is a
finding.

Windows covered: the five draws ran the deck on 505 windows in all. Which windows they were is not
in sign-off's report; ``scripts/drc_windows.py`` places each clip on the 10 um grid from the
bounding boxes of its shapes, and by that estimate the five draws covered 174 distinct windows of
the 504 (the draw's 101 clips fell on 94 grid squares, so the estimate merges some neighbours).
The other 330 windows were not checked.
