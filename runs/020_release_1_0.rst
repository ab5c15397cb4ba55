.. ---------------------------------------------------------------------------
.. 020_release_1_0.rst : release 1.0 from a clean clone
.. ---------------------------------------------------------------------------

=============================
Run 020: release 1.0 (run R3)
=============================

Release 1.0 is commit ``027b0b9``. Release run R3 rebuilt every result of
that commit from its committed files, judged both levels under sign-off's
release bars and built the hand-off folder. It is the first release with the
outline goals in the locked limits, the top's clock tree of run 019 and the
hand-off SDCs of run 018.

1 What was run
==============

1. ``git clone`` of commit ``027b0b9`` into a folder beside the locked
   limits, so that ``lock`` compares them.
2. ``build/`` as a link to an empty folder.
3. ``make release``: synthesis, both layouts to GDS and views, the
   project's layout checks, the whole sign-off run of the tile and then of
   the top under ``--release``, the flat timing, the clock report, and
   ``make handoff`` with its SDC check and its check on wrong views. It
   started at 08:39:22 UTC on 2026-12-23 and ended at 09:46:39 UTC, after
   67 min 17 s, with 4 threads per tool. Seeded DRC draws of the top
   (section 4) ran beside it, two from 08:41, two from 09:04 and one from
   09:30.

2 Results
=========

Both whole runs ended in SIGNOFF PASS under the release bars: the tile
with 28 checks and the top with 30, ``lock`` passing at both, ``levels`` and
``goals`` at the top. The report lines are in
``runs/excerpts/sdm_*_signoff_release3.txt``. The main figures are given
below.

==============================  ============  ============
Figure                          ``sdm_tile``  ``sdm_top``
==============================  ============  ============
Setup slack, SS                 +35.954 ps    +118.5 ps
Hold slack, FF                  +6.919 ps     +4.182 ps
Static IR drop, worst rail      0.157%        1.073%
Die area (goal)                 5,715.9 um²   78,123 um²
                                (5,716)       (78,124)
Power, workload                 14.484 mW     183.42 mW (estimate)
Checks passed                   28            30
==============================  ============  ============

Every figure that sign-off records equals that of sign-off runs 5 of both
levels. The rebuilt synthesis netlists, final netlists, DEF, SPEF, GDS and
the LEF and Liberty views of both levels equal the working build of run 019
byte for byte (SHA-256); the GDS is now written without time stamps, so it
repeats as well. The flat timing and clock reports equal those of run 019
byte for byte: flat timing passed in both modes at SS and FF, and the clock
report passed with every boundary register within 23.61 ps (SS), 19.43 ps
(TT) and 17.12 ps (FF) of its tile's mean, flat on sign-off's parasitics
(``runs/excerpts/clock_report_release3.txt``).

``make handoff`` wrote 35 files into ``build/handoff/`` with their manifest.
The 12 hand-off SDCs gave the same worst setup and hold slack as the source
constraints in every level, mode and corner, largest difference 0.0020 ps
over 14,454 compared slacks at the tile and 25,313 to 25,315 at the top
(``runs/excerpts/handoff_check_release3.txt``). The check on wrong views
accepted the right tile file and refused the FF files in SS sessions of
both levels and a tile file with one input budget moved by 10 ps. Each
hand-off file but the manifest, which names its commit and time, equals the
one of the working build's ``make handoff`` byte for byte.

3 CI
====

``.ci/run`` passed in a clean clone of commit ``f7d99d4`` (later than the
release commit by the timing document only) with an empty ``HOME``, in
6 min 46 s, and again at commit ``3a65ade`` in 6 min 38 s. The clones lay
outside the locked limits' parent, so ``lock`` was N/A there.

4 DRC on further windows
========================

Run 019 changed the top's clock nets, so the seeded draws of run record 017
were repeated on the new top layout with ``signoff run ... --only drc
--seed N -j 4``, each with its own ``--out``. ``scripts/drc_windows.py``
read each draw's windows back from its window files. The tile is unchanged,
so its draws of run record 017 stand (59 of its 66 windows).

======================  ===========  =========  ==================  ======
Draw                    Windows      Time (s)   Stock markers       Beyond
======================  ===========  =========  ==================  ======
Release run R3          160 of 800   789 (1)    82,499              0
Seed 1                  160          1,583      82,269              0
Seed 2                  160          1,562      85,186              0
Seed 3                  160          1,257      83,064              0
Seed 4                  160          1,366      89,704              0
Seed 5                  160          1,424      86,083              0
Union                   392 of 800
======================  ===========  =========  ==================  ======

(1) Time into the whole run at which the check ended, with other checks
beside it. "Beyond" counts markers in rules that stock blocks do not break;
each draw passed ``drc`` with none.

No draw found a marker in a rule beyond those that stock blocks break too.
The six draws cover 392 of the top's 800 windows (393 on the layout of run
017). Of the 408 windows in no draw, 262 lie wholly inside a tile, whose own
geometry the tile's draws cover in 59 of its 66 windows, 97 lie partly over
a tile or an SRAM, and 49 over no macro. Those windows were not checked.

5 Not run
=========

1. Windows in no draw were not checked for DRC (section 4).
2. The hand-off files were not timed in sign-off's own session; the check
   compares them with OpenSTA's reading of the source constraints
   (Rigaudon-SDM integration notes, section 3.4).
