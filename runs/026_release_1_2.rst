.. ---------------------------------------------------------------------------
.. 026_release_1_2.rst : release 1.2, all six configurations from a clean clone
.. ---------------------------------------------------------------------------

==================================================================
Run 026: release 1.2, all six configurations from a clean clone
==================================================================

Release run R5 is release 1.2. It ran ``make release`` in a clean clone of
commit ``d04b3ab`` beside the locked limits, with ``build/`` an empty
folder, on four threads a tool, from 20:06 UTC. CI and seeded DRC draws
ran beside it for part of the time; the DRC draws, which ran without
``-j``, took every core for about 80 minutes, so the run's time is no
measure of the flow's. It ended with exit 0 after 4 h 7 min (14,838 s).

1 Verdicts
==========

Each configuration's whole sign-off run under ``--release``, with
``record`` comparing its figures with ``runs/signoff.csv``:

==================  =====================  ===========================================
Configuration       Verdict                Excerpt
==================  =====================  ===========================================
``sdm_tile``        SIGNOFF PASS, 28       ``excerpts/sdm_tile_signoff_release5.txt``
``sdm_top``         SIGNOFF PASS, 30       ``excerpts/sdm_top_signoff_release5.txt``
``sdm_tile_eco1``   SIGNOFF PASS, 30       ``excerpts/sdm_tile_eco1_signoff_release5.txt``
``sdm_top_eco1``    SIGNOFF PASS, 31       ``excerpts/sdm_top_eco1_signoff_release5.txt``
``sdm_tile_sg12``   SIGNOFF PASS, 30       ``excerpts/sdm_tile_sg12_signoff_release5.txt``
``sdm_top_sg12``    SIGNOFF PASS, 31       ``excerpts/sdm_top_sg12_signoff_release5.txt``
==================  =====================  ===========================================

The speed grade's figures equal those of its sign-off runs 1: tile setup
+27.164 ps and hold +7.131 ps, top setup +44.967 ps and hold +6.233 ps,
power 16.05 and 201.51 mW. The top's run includes ``levels`` on the sg12
tile's run of the same release run, and both include ``frozen`` (ports,
pins, pin order and outline against release 1.1's final DEF) and
``goals``.

2 Rebuilt files
===============

Release 1.0's and 1.1's GDS files keep their SHA-256: tile ``f05e82e7...``
and top ``4808911c...`` (release 1.0), ECO tile ``1f394545...`` and ECO top
``28a5de8e...`` (release 1.1), equal to release run R4's. The speed grade's
GDS (tile ``ac2c9003...``, top ``7960b764...``) and final DEF files equal
those of the working build that its sign-off runs 1 read.

3 Own checks
============

The project's checks passed on all three pairs in the same run.

1. Flat timing of the whole block, both modes, SS and FF: release 1.0 and
   ECO 1 as in release run R4; the speed grade setup +27.16 ps at SS and
   hold +2.03 ps at FF on sign-off's parasitics, as in run record 025.
2. Clock report: the speed grade's boundary registers within 20.23, 14.57
   and 15.12 ps of their tile's mean at SS, TT and FF, flat on sign-off's
   parasitics.
3. ``make sg12-compare`` wrote the before/after table against release 1.1.
4. The three hand-off folders were built; each folder's 12 SDCs equal the
   source constraints and the wrong views were refused.

4 CI
====

``.ci/run`` passed in a clean clone of commit ``d04b3ab`` with an empty
HOME in 28 min 31 s, beside the release run. It runs the function checks of
all six configurations; ``lock`` is N/A there, since no locked limits lie
beside that clone.
