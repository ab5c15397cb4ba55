.. ---------------------------------------------------------------------------
.. 017_release.rst : release runs from a clean clone, and more DRC windows
.. ---------------------------------------------------------------------------

==================================================
Run 017: release runs and DRC on further windows
==================================================

Run 017 rebuilds every result from the committed files in a clean clone,
twice, judges both levels under sign-off's release bars, and checks more of
each die's DRC windows than one sign-off run draws.

1 Release run 1
===============

1.1 What was run
----------------

1. ``git clone`` of commit ``9f313dc`` into a scratch folder outside the
   project's parent, so that no locked limits were found beside it.
2. ``build/`` as a link to an empty folder.
3. ``make release``, which is ``make signoff`` with ``--release`` on both
   whole sign-off runs: synthesis, both layouts to GDS and views, the
   project's layout checks, the whole sign-off run of the tile and then of
   the top, flat timing and the clock report. It started at 03:37 UTC on
   2026-12-23 and ended after 68 min 7 s, with 4 threads per tool.

1.2 Results
-----------

Both whole runs ended in SIGNOFF PASS under the release bars: the tile with
27 checks passed, the top with 29. ``lock`` was N/A in both (no locked
limits beside the clone); sign-off runs 3 of both levels had passed it in the
project's own folder. Every figure that sign-off records equals that of
runs 3: tile setup +35.954 ps and hold +6.919 ps, top setup +119.896 ps and
hold +4.182 ps, IR drop 0.157% and 1.073%.

The rebuilt files were compared with those of the working build that runs
2 and 3 judged. Synthesis netlists, final netlists, DEF, SPEF and the tile's
LEF and Liberty views are equal byte for byte (SHA-256). The GDS files differ
only in their library time stamp: KLayout's layout comparison found their
geometry identical at both levels. The flat timing and clock reports are
equal byte for byte. The flow therefore repeats exactly at 4 threads.

2 Release run 2
===============

Release run 2 repeated release run 1 at commit ``3e4140f`` (the specification
joined into one document, the cell check's fixtures, this record's first
part), in a clean clone beside the locked limits, from 05:29 UTC, for 63 min 0 s. The whole
runs ended in SIGNOFF PASS under the release bars: the tile with 28 checks,
the top with 30, ``lock`` passing at both levels and ``levels`` at the top.
The figures line of each level equals that of release run 1 character for
character (``runs/excerpts/sdm_*_signoff_release2.txt``). Its rebuilt
netlists, DEF, SPEF and views equal the working build's byte for byte, and
its GDS geometry is identical, compared as in section 1.2. Its flat timing
and clock reports equal those of run 016 byte for byte.

3 DRC on further windows
========================

Sign-off's ``drc`` checks 36 windows of 10 um or a fifth of the die,
whichever is more, drawn with a weight toward windows with more signal
wires; ``--seed`` draws others. The draws below were run with
``signoff run ... --only drc --seed N`` on the same layouts, each with its
own ``--out``, from 04:40 to 05:15 UTC, four threads each for the top and
two for the tile unless marked. ``scripts/drc_windows.py`` read the windows of each draw
back from its window files: every shape of a window file touches the window,
so the window lies midway between the shapes' least right edge and greatest
left edge. The draw of release run 1 is that of runs 2 and 3 (no seed).

=====  =====================  ===========  =========  ==================  ======
Level  Draw                   Windows      Time (s)   Stock markers       Beyond
=====  =====================  ===========  =========  ==================  ======
Tile   release run 1          36 of 66     236 (1)    30,738              0
Tile   seed 1                 36           640        32,120              0
Tile   seed 2                 36           660        30,894              0
Tile   seed 3                 36           653        30,766              0
Tile   seed 4 (2)             36           488        31,220              0
Tile   seed 5 (2)             36           488        32,413              0
Tile   seed 6 (2)             36           481        30,865              0
Tile   seed 7 (2)             36           470        30,904              0
Tile   union                  59 of 66
Top    release run 1          160 of 800   824 (1)    82,496              0
Top    seed 1                 160          1,558      82,269              0
Top    seed 2                 160          1,577      85,183              0
Top    seed 3                 160          1,463      83,061              0
Top    seed 4                 160          1,591      90,498              0
Top    seed 5                 160          1,518      86,080              0
Top    union                  393 of 800
=====  =====================  ===========  =========  ==================  ======

(1) Time into the whole run at which the check ended, with other checks
beside it. (2) Run from 06:37 to 06:46 UTC, three threads each.
"Beyond" counts markers in rules that stock blocks do not break; each draw
passed ``drc`` with none.

No draw found a marker in a rule beyond those that stock blocks break too.
The draws favour windows with many signal wires, so each new seed added
fewer new windows: seeds 4 to 7 of the tile added one. The tile's 7 windows
in no draw lie on its west and east edges (columns 0, 9 and 10 of 11), where
few signal wires run. Of the top's 407 windows in no draw, 261 lie wholly
inside a tile, whose own geometry the tile's draws cover in 59 of its 66
windows, 97 lie partly over a tile or an SRAM, and 49 over no macro. The
windows in no draw at either level were not checked.
