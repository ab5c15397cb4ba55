.. ---------------------------------------------------------------------------
.. 031_release_1_4.rst : release run R8, release 1.4
.. ---------------------------------------------------------------------------

==========================================
Run 031: release run R8 (release 1.4)
==========================================

Release 1.4 runs as the third chain of ``make release``: ``make
release-1.4``, which builds the layouts that it reads (releases 1.0 and 1.1
for the sg12 tile's frozen start, release 1.2's top for its abstract,
release 1.3's top for the new top's frozen start), then signs off
``sdm_tile_sg12`` and ``sdm_top_sg12_r2`` under ``--release``, runs the
new top's own checks, flat timing and clock report, and builds
``build/handoff_sg12_r2``.

1. Try 1, at commit ``dc88140`` (clean clone ``/work/rel14``, ``build/``
   a link to an empty folder, ``SIGNOFF_JOBS="-j 6"``): the tile's sign-off
   passed, then ``sdm_top_sg12_r2-check-abstract`` stopped after 754 s:
   release 1.2's top abstract, which the check compares with, had no rule
   in the chain. Commit ``194a89f`` gives the check that prerequisite and
   the new top's sign-off release 1.3's final DEF, its frozen start.
2. R8, at commit ``194a89f``, in the same clone with ``build/`` emptied
   again: ``sdm_tile_sg12`` SIGNOFF PASS under ``--release``, 30 checks
   (``excerpts/sdm_tile_sg12_signoff_release8.txt``); ``sdm_top_sg12_r2``
   SIGNOFF PASS under ``--release``, 32 checks, ``record`` compared with
   sign-off run 2's row (``excerpts/sdm_top_sg12_r2_signoff_release8.txt``):
   cell area 2,327.1 um2, 200.38 mW, setup +54.153 ps, hold +5.065 ps.
3. GDS rebuilt in R8's clean build, SHA-256 first 8 digits: ECO 1 tile
   ``1f394545``, ECO 1 top ``28a5de8e``, sg12 tile ``ac2c9003``, ECO 2 top
   ``511d9cff``, all unchanged from releases 1.1 to 1.3; the new top
   ``1cad9c3d``, equal to the working build's, and its DEF equal byte for
   byte. Release 1.0's and release 1.2's top GDS are not built by this
   chain.
4. R8 then passed ``make r2-flat-timing`` (setup +27.16 ps at SS, hold
   +5.06 ps at FF on sign-off's parasitics, the working build's figures)
   ``make r2-clock-report`` (boundary registers within 15.64, 15.23 and
   14.81 ps of their tile's mean, flat) and ``make r2-handoff``
   (``build/handoff_sg12_r2``: 12 SDCs equal, the wrong views refused,
   manifest line ``# mask set sdm_top_sg12_r2 (release 1.4), all
   layers``), and ended with exit 0 after 5,101 s.

CI (``.ci/run`` with an empty HOME, clean clone of ``771141c``): passed in
1,757 s, with the new top's lock, design, bench, coverage, mutants and
fault checks. A first CI try at ``0949ded`` ran under ``env -i``, which
left ``FLOW_HOME`` unset, and stopped at the tile's synthesis; it is not
counted.

Not run at the release commit: the chains of releases 1.0 and 1.1 (``make
release-1.1``) and 1.2 and 1.3 (``make release-1.3``), about three hours
each (run record 028); their flow scripts are unchanged, but
``scripts/check_spares.tcl`` (a flop line is read only where a plan has
one), ``flow/layout.mk`` (the level list) and the Makefile's targets
changed with this release.
