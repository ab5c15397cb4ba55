.. ---------------------------------------------------------------------------
.. README.rst : table of layout and sign-off runs
.. ---------------------------------------------------------------------------

=================
Rigaudon-SDM runs
=================

Each layout run that decided something has a record in this folder, named
after its number, level and stage. The table below gives the figures of
each run at the last stage it reached. WNS is the worst setup slack at SS
with 5% derates and 28 ps of uncertainty, on extracted wires where the run
was routed; hold is the worst over SS and FF with 8 ps of uncertainty. The
layout figures are the flow's own timing; sign-off figures are marked.
Overflow counts global-route edges with no free track, DRC counts the
router's violations in its final check.

===================  ======  =========  ==========  ====  ==========  ========  ===  =======  ========
Run                  Level   Stage      WNS (ps)    TNS   Hold (ps)   Overflow  DRC  Cells    Util.
===================  ======  =========  ==========  ====  ==========  ========  ===  =======  ========
001 floorplan        tile    routed     +36.6       0     +5.81       0         0    18,547   56.03%
002 pdn              tile    routed     +54.4       0     n/r         0         0    n/r      57.96%
004 floorplan        tile    routed     +27.9       0     +4.74       0         0    n/r      57.73%
006 grt              tile    routed     +26.6       0     +5.74       0         0    n/r      57.72%
007 place            tile    routed     +19.2       0     +6.99       0         0    n/r      57.48%
008 floorplan        tile    routed     +23.3       0     +5.36       0         0    n/r      58.37%
009 floorplan        tile    routed     +19.8       0     +7.30       0         0    20,580   58.21%
010 netlist          tile    routed     +20.5       0     +6.9 (s)    0         0    20,641   58.08%
011 place            top     placed     +282.8      0     n/r         n/r       n/r  10,959   n/a
013 route            top     routed     +116.8      0     +10.6       0         0    21,344   n/a
014 views            top     routed     +71.9       0     +5.8        0         0    20,628   n/a
015 closure          top     routed     +116.6      0     +5.0        0         0    17,280   n/a
016 flat timing      both    timed      +36.0       0     +4.2        n/a       n/a  n/a      n/a
017 release          both    signed     +36.0 (s)   0     +4.2 (s)    0         0    n/a      n/a
018 hand-off SDC     both    timed      +29.5       0     +4.7        n/a       n/a  n/a      n/a
019 clock boundary   top     routed     +120.2      0     +5.1        0         0    17,285   n/a
020 release 1.0      both    signed     +36.0 (s)   0     +4.2 (s)    0         0    n/a      n/a
021 portability      both    routed     +36.0 (s)   0     +4.2 (s)    0         0    n/a      n/a
022 ECO 1            both    signed     +36.0 (s)   0     +4.2 (s)    0         0    20,662   58.14%
023 release 1.1      both    signed     +36.0 (s)   0     +4.2 (s)    0         0    n/a      n/a
024 sg12 tile        tile    signed     +27.2 (s)   0     +7.1 (s)    0         0    20,764   58.09%
025 sg12 top         top     signed     +45.0 (s)   0     +6.2 (s)    0         0    17,609   n/a
026 release 1.2      both    signed     +27.2 (s)   0     +6.2 (s)    0         0    n/a      n/a
027 ECO 2            top     signed     +47.4 (s)   0     +6.2 (s)    0         0    17,609   n/a
029 r2 measure       top     measured   n/a         n/a   n/a         n/a       n/a  17,609   n/a
030 release 1.4 top  top     signed     +54.2 (s)   0     +5.1 (s)    0         0    12,105   n/a
032 release all      both    signed     +27.2 (s)   0     +4.2 (s)    0         0    n/a      n/a
033 xtalk releases   both    bound      -28.4 (x)   453   -62.9 (x)   199       n/a  n/a      n/a
034 tile r3          tile    signed     +30.5 (s)   0     +7.4 (s)    0         0    20,925   58.41%
035 top r3           top     bound      -22.1 (x)   n/r   -8.8 (x)    n/r       0    12,433   n/a
036 release 1.5      top     signed     +47.0 (s)   0     +5.7 (s)    0         0    12,433   n/a
037 IR at SS         both    measured   n/a         n/a   n/a         n/a       n/a  n/a      n/a
===================  ======  =========  ==========  ====  ==========  ========  ===  =======  ========

Runs 001 to 002 and part of 004 had ``METRIC_W`` = 10; every later run has
12. Run 018 gives the flow set's figures (the router's extraction), which
are the same for the source constraints and the hand-off SDC. "n/r" marks a
figure that the run's record does not give; "(s)" marks a sign-off figure. Runs 003 and 005 decided nothing and have no record. The
top's utilization is given per band in its records, since the tiles and the
SRAMs fill most of its core.

Sign-off runs
=============

The whole sign-off runs of each level are listed below, with the commit
whose files they read. "tile 1" and "top 1" are ECO 1's configurations,
``sdm_tile_eco1`` and ``sdm_top_eco1``; "tile 2" and "top 2" are the speed
grade's, ``sdm_tile_sg12`` and ``sdm_top_sg12``.

=====  ======  ===============  ======================================  =====================
Run    Level   Commit           Verdict                                 Excerpt
=====  ======  ===============  ======================================  =====================
1      tile    99682cc (RTL)    FAIL: rtl, structure, record            none
2      tile    a09d30e          SIGNOFF PASS, 27 checks                 ``excerpts/sdm_tile_signoff_run2.txt``
1      top     f7d460b          FAIL: structure, electrical             ``excerpts/sdm_top_signoff_run1.txt``
2      top     20a303e          SIGNOFF PASS, 29 checks                 ``excerpts/sdm_top_signoff_run2.txt``
3      tile    see excerpt      SIGNOFF PASS, 27 checks                 ``excerpts/sdm_tile_signoff_run3.txt``
3      top     see excerpt      SIGNOFF PASS, 29 checks                 ``excerpts/sdm_top_signoff_run3.txt``
R1     tile    9f313dc          SIGNOFF PASS, 27 checks, ``--release``  ``excerpts/sdm_tile_signoff_release1.txt``
R1     top     9f313dc          SIGNOFF PASS, 29 checks, ``--release``  ``excerpts/sdm_top_signoff_release1.txt``
R2     tile    3e4140f          SIGNOFF PASS, 28 checks, ``--release``  ``excerpts/sdm_tile_signoff_release2.txt``
R2     top     3e4140f          SIGNOFF PASS, 30 checks, ``--release``  ``excerpts/sdm_top_signoff_release2.txt``
4      tile    f0f6282          SIGNOFF PASS, 28 checks                 ``excerpts/sdm_tile_signoff_run4.txt``
4      top     39609d4          FAIL: levels, record                    ``excerpts/sdm_top_signoff_run4.txt``
5      tile    09b0865          SIGNOFF PASS, 28 checks                 ``excerpts/sdm_tile_signoff_run5.txt``
5      top     09b0865          SIGNOFF PASS, 30 checks                 ``excerpts/sdm_top_signoff_run5.txt``
R3     tile    027b0b9          SIGNOFF PASS, 28 checks, ``--release``  ``excerpts/sdm_tile_signoff_release3.txt``
R3     top     027b0b9          SIGNOFF PASS, 30 checks, ``--release``  ``excerpts/sdm_top_signoff_release3.txt``
1      tile 1  0a2c279          SIGNOFF PASS, 29 checks, ``--record``   ``excerpts/sdm_tile_eco1_signoff_run1.txt``
1      top 1   0a2c279          SIGNOFF PASS, 30 checks, ``--record``   ``excerpts/sdm_top_eco1_signoff_run1.txt``
R4     tile    06f67f5          SIGNOFF PASS, 28 checks, ``--release``  ``excerpts/sdm_tile_signoff_release4.txt``
R4     top     06f67f5          SIGNOFF PASS, 30 checks, ``--release``  ``excerpts/sdm_top_signoff_release4.txt``
R4     tile 1  06f67f5          SIGNOFF PASS, 30 checks, ``--release``  ``excerpts/sdm_tile_eco1_signoff_release4.txt``
R4     top 1   06f67f5          SIGNOFF PASS, 31 checks, ``--release``  ``excerpts/sdm_top_eco1_signoff_release4.txt``
1      tile 2  2aad297          SIGNOFF PASS, 29 checks, ``--record``   ``excerpts/sdm_tile_sg12_signoff_run1.txt``
1      top 2   1d39adc          SIGNOFF PASS, 30 checks, ``--record``   ``excerpts/sdm_top_sg12_signoff_run1.txt``
=====  ======  ===============  ======================================  =====================

Run 1 failed ``structure`` on two drivers of each ``scan_out`` net (the RTL's
tie cell was left beside the stitched chain, fixed in tile run 007) and
``rtl`` on 46 registers read in the wrong order from an unpacked array of
single bits (fixed by a packed vector in the tile's combiner). ``record``
needed its first row, which run 2 wrote with ``--record``.

Top run 1 failed ``structure`` on register-map bits that read 0 in every
register and on unread ``hwdata`` and ``htrans`` bits, now listed under
``[[allow]]`` with the map's reason, and ``electrical`` on 27 input ports
that met logic with no buffer, fixed in layout run 015. Top run 2 read run
015 and passed. Runs 3 of both levels repeat runs 2 on the same layouts
with the benches' tie traffic added, and pass. Run 016 is the project's own flat timing of the whole block
(flat SS setup and FF hold on sign-off's parasitics); the timing document has
its full tables.

Release run R1 of both levels (run record 017) rebuilt every result from a
clean clone of commit ``9f313dc`` with ``make release`` and passed under the
release bars, with every recorded figure equal to that of runs 3. Its
``lock`` check was N/A, since no locked limits lay beside the clone. Release
run R2 repeated it at commit ``3e4140f`` beside the locked limits, where
``lock`` passed at both levels, with the same figures.

Runs 4 and 5 read the outline goals on ``die_area_um2`` that the locked
limits gained at RTL freeze (at most 5,716 um² for the tile, 78,124 um² for
the top); ``goals`` passed at both levels with 5,715.9 and 78,123 um². Top
run 4 judged the layout of run 019 and failed ``levels``, since the tile's
GDS had been rewritten with new time stamps after tile run 4, and ``record``
on power, since the tiles' power is not counted without their own run. The
GDS is now written without time stamps; tile run 5 and top run 5 then
passed on the same layout (run record 019).

Release run R3 is release 1.0 (run record 020): ``make release`` in a clean
clone of commit ``027b0b9`` beside the locked limits passed at both levels
under the release bars, with the figures of runs 5, and built the hand-off
folder. Every rebuilt file equals the working build's byte for byte.

ECO 1's runs 1 of both levels (run record 022) wrote their figures with
``--record``, so ``record`` was N/A; the tile's run counted 29 checks and
the top's 30. Release run R4 is release 1.1 (run record 023): ``make
release`` in a clean clone of commit ``06f67f5`` beside the locked limits
passed all four configurations under the release bars, with ``record``
compared, and built both hand-off folders.

The speed grade's runs 1 (run records 024 and 025) wrote their figures with
``--record``. The tile's read commit ``2aad297`` with its configuration as
committed in ``ee5b077``; the top's read commit ``1d39adc`` and the tile's
run 1 for ``levels``.

ECO 2's top (run record 027) was signed off in the working build at commit
``06793f4`` with ``--only`` every group but coverage, mutants, gatesim,
macros, drc, rebuilt and levels, which wrote its figures with
``--record``; its drc ran as seeded draws 1 to 4. Release run R6 is
release 1.3 (run record 028).

Release 1.4's top (run record 030) had sign-off run 1 in the working build
at commit ``90074ec`` (30 checks passed; ``levels`` read a tile report of
an earlier session, ``record`` had no row) and run 2 at ``27fffe3`` with
``--record``: SIGNOFF PASS, 31 checks
(``excerpts/sdm_top_sg12_r2_signoff_run2.txt``), after the tile's run
again in the same build (SIGNOFF PASS, 30 checks).

Release run R9 (run record 032) ran ``make release`` as its three chains
side by side, each in a clean clone of commit ``8dc0189`` beside the
locked limits with ``build/`` empty: all eight configurations SIGNOFF PASS
under ``--release`` with ``record`` compared, every rebuilt GDS unchanged,
five hand-off folders built, and ``make sg12-compare`` after both earlier
chains. Its row gives the worst setup and hold over the eight
configurations (the sg12 tile; the tops of releases 1.0 and 1.1).

Run 033 (run record 033) is the crosstalk analysis of releases 1.1, 1.3
and 1.4, a report on layouts that do not change. Its row gives the worst
slack of the delay bound after refinement, marked (x), over the five
analyses (setup: release 1.1 flat at func SS, 453 endpoints; hold: release
1.4 flat at func SS, 199 endpoints); it is not a sign-off figure.

Run 034's figures are sign-off's (run 2, ``--record``); the new tile also
passes the crosstalk bound. Run 035's are the crosstalk bound's after
refinement on attempt 6, for the top's own paths at func SS; n/r: the
count over all classes is in the run record's table.

Run 036 (run record 036) is release 1.5: the new top on the new tile. Its
figures are sign-off's (run 2, ``--record``, SIGNOFF OPEN on the power goal,
202.08 mW against at most 200.5 mW); the crosstalk bound of the pair still
fails (setup -20.55 ps, hold -5.55 ps at func SS after refinement). Release
run R10, ``make release`` as its four chains at one commit, is in the same
record.

Run 037 (run record 037) measures the static IR drop of release 1.4's
layouts with sign-off's power corner at SS, 0.63 V, 100 C (``make
ir-ss``): tile 0.171%, top 1.397%, against 0.6% and 2.4%. It also holds the
four-state reset check's runs under the verdict that needs BENCH PASS, and
release run R11 (``make release-1.4`` with ``make ir-ss`` as its last
step; both levels SIGNOFF PASS under ``--release``). The row has no timing
figure.

