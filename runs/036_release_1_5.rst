.. ---------------------------------------------------------------------------
.. 036_release_1_5.rst : release 1.5, the new top on the new tile, and release run R10
.. ---------------------------------------------------------------------------

==================================================================
Run 036: release 1.5 (``sdm_top_sg12_r3`` on ``sdm_tile_sg12_r3``)
==================================================================

Release 1.5 is the speed grade's top ``sdm_top_sg12_r3`` at attempt 6
(run record 035) with eight instances of the tile ``sdm_tile_sg12_r3``
(run record 034). Sections 1 to 6 are the working build at commit
``d8a96e0``'s flow (the layout is attempt 6's, unchanged); section 7 is
release run R10 at that commit.

1 The top on release 1.5's tile
===============================

1. The two tiles have the same abstract byte for byte. The top's sign-off
   configuration, flat timing, crosstalk analysis, GDS merge and hand-off
   folder read ``sdm_tile_sg12_r3``'s views, layout and sign-off run.
2. The top's layout stages keep reading ``sdm_tile_sg12``'s timing views.
   With ``sdm_tile_sg12_r3``'s views the tree builder gave other clock net
   names, and the clock tree stage stopped on the first span that the
   level's settings name (``no clock net clknet_4_3__f_clk_core for the
   span rule``); the eleven spans were named on the tree built from
   ``sdm_tile_sg12``'s views. The level rebuilt at four threads with the
   tile views unchanged gives a final DEF and netlist equal to attempt 6's
   byte for byte.
3. Sign-off's timing groups alone (``--only slack,clocks,electrical,structure``,
   own ``--out``) on ``sdm_tile_sg12_r3``'s views: all pass, and the worst
   slacks equal sign-off run 1's on ``sdm_tile_sg12``'s views in every mode
   and corner (func SS setup +47.002 ps, hold +19.838 ps; func FF setup
   +177.129 ps, hold +5.735 ps; func TT +136.331 / +10.725 ps).

2 Power
=======

Sign-off's power check alone (own ``--out``): 202.08 mW, against the goal
of at most 200.5 mW. Each tile counts with its own run's 16.25 mW
(``sdm_tile_sg12``: 16.05 mW).

Power by group (``make r3-power``, ``scripts/r2/power_groups.py``; groups
add to 202.076 mW, sign-off's figure): tiles 130.027 mW, SRAMs 52.918 mW,
the top's own cells 19.13 mW (clock tree buffers 3.587, registers 7.682,
other logic 5.059, repair buffers for slew 1.774, hold cells 0.479,
crosstalk delay cells 0.083 mW). Excerpt ``excerpts/r3_power_groups.txt``.

The tile's increase, instance by instance against ``sdm_tile_sg12``'s
sign-off power table (read, not a make target): threshold swaps LVT to
SLVT +0.105 mW (1,157 cells), cells of the same master +0.064 mW, resized
cells +0.026 mW, cells under new names less removed ones +0.013 mW; 0.208
mW a tile, 1.66 mW for eight. The goal left 0.12 mW of room over release
1.4's top. Undoing every threshold swap would give back at most 0.84 mW
over eight tiles, which leaves about 201.2 mW; so the goal cannot be met
by undoing the tile's edits alone (reasoning from the table; no such
layout was made). No power recovery was tried.

3 Sign-off run 2
================

``signoff run signoff/sdm_top_sg12_r3.toml --record -j 10`` (working
build, 25 min): SIGNOFF OPEN, 30 checks passed, ``goals`` open on
``power_mw`` (202.08 mW against at most 200.5 mW, listed in
``signoff/pending`` with its cause), ``antenna``, ``rebuilt`` and
``record`` N/A; 16 figures written to ``runs/signoff.csv``. Setup
+47.002 ps at SS (target at least +27.5 ps), hold +5.735 ps at FF (the
flow's 5 ps margin), cell area 2,350.1 um² (goal at most 2,590), ``frozen``
(ports, pins, pin order and outline against release 1.4's DEF), ECO 2's
fault caught, ``levels`` against the tile's run. Excerpt
``excerpts/sdm_top_sg12_r3_signoff_run2.txt``.

4 Own checks
============

1. Flat timing (``make r3-flat-timing``, sign-off's parasitics of both
   levels): setup +30.51 ps at SS, hold +5.74 ps at FF (target at least
   +2.03 ps), PASS.
2. Cells: 12,433 top cells (at most 15,000), SLVT 0.94% of logic cells.
3. Classification (``make r3-classify``): 4,228 added cells, each with a
   stage, cause and class; the 276 delay cells of attempt 6 have the cause
   ``crosstalk``. Hold cells behind input ports: 1,427 from the flow, and 85
   of the crosstalk delay cells; 1,512 in all against the target of at most
   1,344 (missed). Excerpt ``excerpts/r3_classify.txt``. Release 1.4's
   tables are unchanged by the new cause (its first 60 lines compared).
4. Spare pins (``make r3-spare-clearance``): of the 558 signal pins of the
   180 free spare gates, 242 are clear of other nets' M2 and V1, 438 of
   all but other spares' tie nets, 553 have a free access point and 5 have
   none. The target fails (release 1.4: 241, 435, 554 and 4). No step keeps
   design nets off the free pins.
5. Crosstalk analysis ``rel15`` (merged with ``sdm_tile_sg12_r3``'s routed
   tile): the tiles' paths pass; the top keeps setup -20.55 ps
   (``sym_vld`` to ``u_west.r1_frame_start``) and -10.18 ps
   (``broadcast_wdata[3]`` to ``u_lane0.u_feed.cfg_wdata[3]``) and hold
   -5.55 ps (``tx_in`` into stage A) at func SS, and 4,149 held levels over
   their glitch margin at func SS (4,446 at func FF). The analysis
   ``tile_r3`` passes the bound and fails the glitch check (96 levels at
   func SS). Both are gates and fail.
6. Hand-off folder ``build/handoff_sg12_r3`` (``make r3-handoff``): 38
   files and the manifest (GDS, LEF, Liberty SS, TT and FF, netlist and
   SPEF of both levels, the 12 SDCs equal to the source constraints'
   worst slacks, the spare list, the crosstalk reports of ``tile_r3`` and
   ``rel15``); manifest line ``# mask set sdm_top_sg12_r3 with
   sdm_tile_sg12_r3 (release 1.5), all layers``; the wrong views (the FF
   SDC at SS, an input budget moved by 10 ps) refused.

5 DRC windows
=============

Sign-off's own draw (run 2) and seeded draws (``signoff run
signoff/sdm_top_sg12_r3.toml --only drc --seed N -j 3 or 4 --out
build/drc_seeds_sg12_r3/seedN``), counted by ``make r3-drc-windows``
(``scripts/drc_windows.py``, ``scripts/r2/drc_window_targets.py``,
``scripts/r3/drc_window_targets.py``). Each draw checks 160 of the 800
windows, and each passed with no marker beyond the stock rules. The
layout has no shield wire; the windows that carry the new clock rules
are those of the span rule's M6 and M7 wires (83 windows) and the trunk
rule's M7 wires (246 windows).

::

   Draw                                    Windows   drc
   sign-off run 2 (own draw)               160       pass
   seed 1 (-j 4)                           160       pass, 2,050 s
   seed 2 (-j 3)                           160       pass, 3,066 s
   seed 3 (-j 3)                           160       pass, 2,864 s
   seed 4 (-j 3)                           160       pass, 2,389 s
   seed 5 (-j 3)                           160       pass, 2,025 s
   seed 6 (-j 3)                           160       pass, 2,014 s
   seed 7 (-j 4)                           160       pass, 1,452 s
   seed 8 (-j 4)                           160       pass, 1,465 s
   union                                   500 of 800 (target at least 336)

   Target windows checked
   north band                              40 of 40
   west band                               42 of 60
   spare groups                            39 of 41
   span rule, M6 and M7 wires              62 of 83
   trunk rule, M7 wires                    186 of 246

The unchecked span and trunk windows, and every checked window, are listed
in ``excerpts/sdm_top_sg12_r3_drc_windows.txt``. Not every window that
holds a changed clock trunk is checked: 21 span windows and 60 trunk
windows are in no draw (a listed miss). Draws are sign-off's own choice by
seed; each further one takes about 25 to 50 minutes.

6 What this run does not show
=============================

1. The top's layout stages were not run on ``sdm_tile_sg12_r3``'s views
   (section 1); sign-off's timing on those views equals that on
   ``sdm_tile_sg12``'s.
2. No power recovery was tried against the power goal (section 2).
3. No attempt beyond run record 035's was made on the crosstalk misses of
   the top or on the spare pins.
4. ``make release`` as one serial command did not run; its four chains and
   the compare step ran as in section 7.

7 Release run R10
=================

Release run R10 is ``make release`` split into its four chains, each in a
clean clone of commit ``d8a96e0`` beside the locked limits, with
``build/`` a link to an empty folder under ``/var/cache``, side by side on
the 15 cores, sign-off pinned to four threads a chain
(``SIGNOFF_JOBS="-j 4"``), the layout stages at their four, and the
crosstalk analyses at two sessions of two threads. All four chains began
at 04:32 UTC. CI and seeded DRC draws ran beside them.

========  ======================  ==================================================  ===========  ====
Chain     Target                  Configurations under ``--release``                  Wall time    Exit
========  ======================  ==================================================  ===========  ====
R10a      ``make release-1.1``    ``sdm_tile``, ``sdm_top``, ``sdm_tile_eco1``,        4 h 27 min   0
                                  ``sdm_top_eco1``: SIGNOFF PASS
R10b      ``make release-1.3``    ``sdm_tile_sg12``, ``sdm_top_sg12``,                 4 h 29 min   0
                                  ``sdm_top_sg12_eco2``: SIGNOFF PASS
R10c      ``make release-1.4``    ``sdm_tile_sg12``, ``sdm_top_sg12_r2``:              3 h 3 min    0
                                  SIGNOFF PASS
R10d      ``make release-1.5``    ``sdm_tile_sg12``, ``sdm_tile_sg12_r3``: SIGNOFF     3 h 44 min   2
                                  PASS; ``sdm_top_sg12_r3``: SIGNOFF FAIL (31
                                  passed, ``goals`` failed on ``power_mw``)
========  ======================  ==================================================  ===========  ====

1. Release 1.5's chain ran every step and failed, naming four steps: the
   analysis ``tile_r3`` (glitch), the top's sign-off (``goals``: 202.08 mW
   against at most 200.5 mW; under the release bars a pending item fails),
   ``r3-spare-clearance``, and the analysis ``rel15``. Flat timing, the
   clock report, the power table and the hand-off folder passed. Inside
   ``signoff-top-r3`` the tile's sign-off runs of ``sdm_tile_sg12`` and
   ``sdm_tile_sg12_r3`` ran a second time (the make target is named again
   in a make of its own); both gave the same verdict and figures.
2. Each chain's crosstalk analyses give summaries equal to the working
   build's line for line (paths aside): ``tile_eco1`` and ``rel11`` in
   R10a, ``tile_sg12`` and ``rel13`` in R10b, ``rel14`` in R10c,
   ``tile_r3`` and ``rel15`` in R10d. The released analyses pass as
   reports; the new ones fail as gates.
3. GDS, SHA-256, first eight digits. Releases 1.0 to 1.4, each equal to
   its release's: release 1.0 tile ``f05e82e7`` and top ``4808911c`` (R10a); release 1.1 tile ``1f394545`` and top ``28a5de8e`` (R10a, R10b; the tile also in R10c and R10d); release 1.2 tile ``ac2c9003`` (R10b, R10c, R10d) and top ``7960b764`` (R10b); release 1.3 top ``511d9cff`` (R10b, R10c, R10d); release 1.4 top ``1cad9c3d`` (R10c, R10d). Release 1.5: tile ``f7471632`` (the GDS that
   ``sdm_tile_sg12_r3``'s recorded sign-off run read) and top
   ``6efd6e43`` (equal to the working build's).
4. Hand-off folders, each with its 12 written SDCs equal to the source
   constraints' worst slacks and the wrong views refused: ``build/handoff`` (36 files) and ``build/handoff_eco1`` (36) in R10a, ``build/handoff_sg12`` (37) and ``build/handoff_sg12_eco2`` (38) in R10b,
   ``build/handoff_sg12_r2`` (37 files, R10c) and ``build/handoff_sg12_r3``
   (39 files with the manifest, R10d; manifest line ``# mask set
   sdm_top_sg12_r3 with sdm_tile_sg12_r3 (release 1.5), all layers``).
5. ``make sg12-compare`` (the step of ``make release`` that reads R10a's
   and R10b's runs): run after both in R10b's clone, with R10a's sign-off folders of ``sdm_tile_eco1`` and ``sdm_top_eco1`` copied in, passed in 89 s (``excerpts/sg12_compare_release10.txt``).

Sign-off excerpts: ``excerpts/*_signoff_release10_*.txt``, one for each
sign-off run of each chain.
