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

DRC_TABLE

6 What this run does not show
=============================

1. The top's layout stages were not run on ``sdm_tile_sg12_r3``'s views
   (section 1); sign-off's timing on those views equals that on
   ``sdm_tile_sg12``'s.
2. No power recovery was tried against the power goal (section 2).
3. No attempt beyond run record 035's was made on the crosstalk misses of
   the top or on the spare pins.

7 Release run R10
=================

R10_TEXT
