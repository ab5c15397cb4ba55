.. ---------------------------------------------------------------------------
.. 028_release_1_3.rst : release runs R6 and R7, release 1.3
.. ---------------------------------------------------------------------------

============================================
Run 028: release 1.3, release runs R6 and R7
============================================

Release 1.3 is the speed grade with ECO 2. Both runs started from a clean
clone beside the locked limits, with ``build/`` a link to an empty folder
under ``/var/cache``, and pinned sign-off to seven threads
(``SIGNOFF_JOBS="-j 7"``).

1 Why the release runs in two chains
====================================

Release run R6 began at 03:15 as ``make release`` in a clean clone of
commit ``091ba28``, with every configuration one after the other. Release
1.0's pair took 1 h 35 min, 53 min of it the flat timing and clock
report on four threads. Seven configurations at that rate come to about
five and a half hours, and the session's time would not have held them.
Commit ``2cefc8e`` split the run into two chains that share only layouts
(``make release-1.1``: releases 1.0 and 1.1; ``make release-1.3``: releases
1.2 and 1.3), each for a clean clone of its own, side by side; ``make
release`` still runs both one after the other. Between the two commits the
only changes to the flow are the make targets and one order-only
prerequisite (the tile's views before the top's synthesis), which the
working build showed to leave release 1.0's and ECO 1's layouts byte for
byte as they were (top DEF ``8492f8a5...``). Two whole sign-off runs
shared the machine at times, one in each chain.

2 R6: releases 1.0 and 1.1 (commit ``091ba28``)
===============================================

R6 ran its serial ``make release`` through release 1.0 and ECO 1 and was
stopped when it reached the speed grade (06:10), which R7 runs. The same
clone then built both hand-off folders (``make handoff eco1-handoff``).

1. Sign-off under ``--release``, ``record`` compared, each SIGNOFF PASS:
   ``sdm_tile`` 28 checks (setup +35.954 ps, hold +6.919 ps, 14.48 mW),
   ``sdm_top`` 30 (+118.5 ps, +4.182 ps, 183.42 mW), ``sdm_tile_eco1`` 30
   (+35.954 ps, +6.919 ps, 14.50 mW), ``sdm_top_eco1`` 31 (+118.5 ps,
   +4.182 ps, 183.52 mW); excerpts ``*_signoff_release6.txt``.
2. Flat timing and clock report passed on both pairs.
3. GDS SHA-256 unchanged: release 1.0 tile ``f05e82e7...``, top
   ``4808911c...``; release 1.1 tile ``1f394545...``, top ``28a5de8e...``.
4. ``make handoff eco1-handoff`` in the same clone (1,130 s, exit 0)
   built ``build/handoff/`` and ``build/handoff_eco1/``: in each, the 12
   written SDCs equal the source constraints' worst slacks, and the wrong
   views were refused.

3 R7: releases 1.2 and 1.3 (commit ``2cefc8e``)
===============================================

R7 began at 04:53 as ``make release-1.3``.

1. Sign-off under ``--release``, ``record`` compared, each SIGNOFF PASS:
   ``sdm_tile_sg12`` 30 checks (setup +27.164 ps, hold +7.131 ps, 16.05
   mW), ``sdm_top_sg12`` 31 (+44.967 ps, +6.233 ps, 201.51 mW, ``levels``
   on the sg12 tile's run); excerpts ``*_signoff_release7.txt``.
2. Flat timing and clock report of the speed grade passed.
3. GDS SHA-256 equal to release 1.2's: tile ``ac2c9003...``, top
   ``7960b764...``.
4. ``sdm_top_sg12_eco2`` under ``--release``: SIGNOFF PASS, 32 checks,
   ``record`` compared, ``levels`` on the sg12 tile's run of R7,
   ``frozen`` (19 items) and ``goals`` (``cells_added``,
   ``cells_removed``, ``cells_moved``, ``cells_resized`` 0,
   ``nets_rerouted`` 33), ``faults`` (the OKAY fault fails ``id_rev``),
   ``drc`` on its own draw (1,440 s); setup +47.414 ps, hold +6.233 ps,
   201.52 mW, IR drop 1.189%. Excerpt
   ``sdm_top_sg12_eco2_signoff_release7.txt``.
5. ECO 2's GDS equals the working build's (SHA-256 ``511d9cff...``).
6. The flat timing and clock report of the speed grade and of the sg12
   tiles with the ECO top passed (ECO 2: setup +27.16 ps, hold +2.60 ps
   flat at FF; boundary registers within 20.23, 14.57 and 15.12 ps), and
   ``make eco2-compare`` passed (excerpt
   ``sdm_top_sg12_eco2_compare_release7.txt``).
7. ``build/handoff_sg12/`` (36 files) and ``build/handoff_sg12_eco2/`` (37
   files, with the changed-mask list and the spare list) were built, 12
   SDCs equal in each, wrong views refused.
8. R7 ended with exit 0 after 10,293 s (2 h 52 min).
