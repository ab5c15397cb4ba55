.. ---------------------------------------------------------------------------
.. 032_release_all.rst : release run R9, releases 1.0 to 1.4 at one commit
.. ---------------------------------------------------------------------------

=================================================
Run 032: release run R9 (releases 1.0 to 1.4)
=================================================

Release run R9 is ``make release`` split into its three chains, each in a
clean clone of commit ``8dc0189`` beside the locked limits, with
``build/`` a link to an empty folder under ``/var/cache``, side by side on
the 15 cores, sign-off pinned to five threads a chain
(``SIGNOFF_JOBS="-j 5"``) and the layout stages to four. Between release
1.4's commit ``194a89f`` and ``8dc0189`` only documents changed. All three
chains began at 18:20 UTC.

========  ======================  =================================================  ===========  ====
Chain     Target                  Configurations signed off under ``--release``      Wall time    Exit
========  ======================  =================================================  ===========  ====
R9a       ``make release-1.1``    ``sdm_tile``, ``sdm_top``, ``sdm_tile_eco1``,       2 h 37 min   0
                                  ``sdm_top_eco1``
R9b       ``make release-1.3``    ``sdm_tile_sg12``, ``sdm_top_sg12``,                2 h 41 min   0
                                  ``sdm_top_sg12_eco2``
R9c       ``make release-1.4``    ``sdm_tile_sg12``, ``sdm_top_sg12_r2``              1 h 28 min   0
========  ======================  =================================================  ===========  ====

1 Sign-off
==========

Every configuration ended in SIGNOFF PASS with ``record`` compared against
its recorded run; the figures equal those of release runs R6, R7 and R8
(excerpts ``excerpts/*_signoff_release9a.txt``, ``*_release9b.txt``,
``*_release9c.txt``).

======================  ======  ===========  ==========  =========  ==============
Configuration           Checks  Setup (ps)   Hold (ps)   Power      Cell area
======================  ======  ===========  ==========  =========  ==============
``sdm_tile``            28      +35.954      +6.919      14.48 mW   3,141.5 um2
``sdm_top``             30      +118.5       +4.182      183.42 mW  2,669.2 um2
``sdm_tile_eco1``       30      +35.954      +6.919      14.50 mW   3,144.6 um2
``sdm_top_eco1``        31      +118.5       +4.182      183.52 mW  2,669.2 um2
``sdm_tile_sg12`` (b)   30      +27.164      +7.131      16.05 mW   3,141.9 um2
``sdm_top_sg12``        31      +44.967      +6.233      201.51 mW  2,729.8 um2
``sdm_top_sg12_eco2``   32      +47.414      +6.233      201.52 mW  2,729.8 um2
``sdm_tile_sg12`` (c)   30      +27.164      +7.131      16.05 mW   3,141.9 um2
``sdm_top_sg12_r2``     32      +54.153      +5.065      200.38 mW  2,327.1 um2
======================  ======  ===========  ==========  =========  ==============

The sg12 tile is signed off in both R9b and R9c, since each chain builds
what it reads; the two runs gave the same figures.

2 GDS
=====

SHA-256, first eight digits, of every GDS that the chains rebuilt, each
equal to its release's:

1. Release 1.0: tile ``f05e82e7``, top ``4808911c`` (R9a).
2. Release 1.1: tile ``1f394545``, top ``28a5de8e`` (R9a, R9b, R9c).
3. Release 1.2: sg12 tile ``ac2c9003`` (R9b, R9c), top ``7960b764`` (R9b).
4. Release 1.3: top ``511d9cff`` (R9b, R9c).
5. Release 1.4: top ``1cad9c3d`` (R9c).

3 Own checks and hand-off folders
=================================

1. Flat timing and clock report passed on every pair: R9a on releases 1.0
   and 1.1, R9b on release 1.2 and ECO 2's top, R9c on the new top (setup
   +27.16 ps at SS, hold +5.06 ps at FF; boundary registers within 15.64,
   15.23 and 14.81 ps of their tile's mean at SS, TT and FF).
2. ``make eco2-compare`` passed in R9b.
3. Five hand-off folders, each with its 12 written SDCs equal to the
   source constraints' worst slacks and the wrong views refused:
   ``build/handoff`` (36 files) and ``build/handoff_eco1`` (36) in R9a,
   ``build/handoff_sg12`` (37) and ``build/handoff_sg12_eco2`` (38) in R9b,
   ``build/handoff_sg12_r2`` (37, manifest line ``# mask set
   sdm_top_sg12_r2 (release 1.4), all layers``) in R9c.
4. ``make sg12-compare``, the last step of ``make release``, reads sign-off
   runs of both R9a and R9b, so it runs in neither chain. It ran after both
   in R9b's clone, with R9a's sign-off folders of ``sdm_tile_eco1`` and
   ``sdm_top_eco1`` copied in, and passed in 89 s
   (``excerpts/sg12_compare_release9.txt``).

4 CI
====

``.ci/run`` with an empty HOME in a clean clone of ``f09e0d0`` (which adds
the spare-pin clearance measurement and its cases, run by neither CI nor
``make signoff``) passed in 1,612 s.

5 What this run does not show
=============================

1. ``make release`` as one serial command did not run; its three chains
   and the compare step ran as above. Serially the chains come to about
   6 h 47 min at these thread counts.
2. The figures of release 1.4 are unchanged from R8, so the open items of
   release 1.4 stand as the README lists them.
