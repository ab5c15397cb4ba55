.. ---------------------------------------------------------------------------
.. 024_sg12.rst : the 1.2 GHz speed grade, plan and implementation
.. ---------------------------------------------------------------------------

==========================================================
Run 024: the 1.2 GHz speed grade, plan and implementation
==========================================================

The speed grade ``sg12`` implements release 1.1's function (ECO 1) anew at
``clk_core`` = 833.333 ps, as a drop-in for release 1.1. Its levels are
``sdm_tile_sg12`` and ``sdm_top_sg12``; their scripts are
``flow/sdm_tile_sg12`` and ``flow/sdm_top_sg12``, their constraints
``constraints/sdm_tile_sg12.sdc`` and ``constraints/sdm_top_sg12.sdc``, and
their build folders ``build/sdm_tile_sg12`` and ``build/sdm_top_sg12``.
Section 1 was worked out before the first sg12 layout run.

1 Plan: release 1.1 at 833.333 ps
=================================

1.1 Tile
--------

``scripts/sg12/retime_tile.tcl`` timed release 1.1's routed tile (the
netlist and SS and FF parasitics of ECO tile sign-off run 1) with the
speed grade's constraints. It sorts every endpoint's worst path into a
class by the pipeline stage of its start and end registers (specification,
section 3.2). The failing classes at SS are listed below
(``excerpts/sg12_retime_release11_tile.txt``). Hold at FF has no failing
endpoint (worst +7.16 ps).

================  =========  =======  ==========  ===========  =====  ====================================
Class             Endpoints  Failing  WNS (ps)    TNS (ps)     Depth  Worst path
================  =========  =======  ==========  ===========  =====  ====================================
T4, pair table    785        685      -56.64      -18,740.78   24     ``active_pair`` to ``class_sum_cy``
T4, minima        124        95       -54.81      -2,598.01    22     ``subset_min`` to ``class_sum_m``
T5                317        279      -51.61      -10,636.04   25     ``class_sum_m`` to ``decision_index``
T6                118        12       -54.84      -320.98      23     ``y_half_min`` to ``llr_difference``
T7, bit 0         42         7        -47.94      -264.95      22     ``active_shift`` to ``llr_value[1][0]``
================  =========  =======  ==========  ===========  =====  ====================================

Depth counts the cells of the worst path, both registers included. The
architecture plan names three classes (T4, T5, T7); the report confirms
them and adds two: the T4 class sums fed from the subset minima, whose
adders are the same as those fed from the pair table, and T6, the
difference D1 - D0 behind the last tree level. 1,078 endpoints fail in all.

The cell mix of the worst paths is LVT almost throughout (2.1% of the
tile's cells are SLVT). The T4 and T6 paths are ripple chains of 10 and 11
``FAx1`` carry stages behind a mux level; T5 is a chain of ``OA332`` and
``AO332`` compare cells; T7's bit 0 ends in ECO 1's three cells.

1.2 Top
-------

``scripts/flat_timing.tcl`` (scope ``sdm_top``, sign-off parasitics of ECO
top sign-off run 1, the ECO tile's views) timed release 1.1's routed top
with ``constraints/sdm_top_sg12.sdc``
(``excerpts/sg12_retime_release11_top.txt``). No endpoint fails. The worst
setup path is ``tx_in[172]`` to ``u_tx_stage_a.sample_stage[172]`` at
+27.52 ps (SS); top-to-top paths keep +101.55 ps, top to tile pins
+432.37 ps, tile pins to top +398.13 ps. Hold at FF is +4.18 ps. This is
the figure that review row DR-10 gives, so the top needs no port budget
scaled and no means beyond a new implementation on the new tile.

2 Causes and means
==================

1. Cause. The tile was synthesized and repaired for 925.926 ps: its adders
   are ripple chains and its cells LVT, since each stage met with 36 ps to
   spare. At 833.333 ps every class above misses by 48 to 57 ps, about 8%
   of a path's 560 to 600 ps of logic.
2. Synthesis at the new period. The plan asks for a new implementation
   from synthesis; synthesis at 833.333 ps builds the T4, T5 and T6 logic
   for the new clock. Estimate: most of the 57 ps, for a few per cent of
   logic area, which the pinned core cannot take in full (section 3).
3. SLVT assignment. At SS the kit's SLVT cells are 19% faster than their
   LVT twins (``FAx1`` carry out, 26.0 against 21.0 ps to 75.6 against
   61.3 ps over the table's third row) and have the same footprint, so a
   swap costs no area. The worst T4 path spends about 470 ps in cells; SLVT
   on its 20 logic cells gains about 90 ps, more than the miss. 4,563 logic
   cells have a negative setup slack on some output (timed in the same
   session), 22% of the tile's 20,662 cells: swapping all of them would stay
   under the limit of 28%, with little room. The flow's repair takes SLVT
   on failing paths only (``-few_cells``).
4. Placement of the format registers. ``active_pair`` drives the T4 muxes
   of all 8 slots. The bit-slice placement keeps the T4 sums on their
   sites, and the format registers are placed by the timing-driven placer
   against their fan-out. The register's fan-out tree is the first part of
   every T4 path (in tile run 1's placed worst path, section 4, register
   and tree took 202 ps before the first mux). Kept in reserve; no estimate
   was made.
5. Early launch of the format copies and useful skew. A format copy that
   is clocked early gives its paths the difference, and costs hold on the
   paths into it (shadow to active, 10.5 ps of hold at FF). Kept in
   reserve: synthesis and SLVT are area-neutral or cheaper.
6. Sizing. Downsizing off the critical paths pays for upsizing on them;
   the flow's repair sizes for slack and area together.
7. RTL change. Per-slot copies of the pair-table registers would cut the
   fan-out of item 4, for 40 registers a copy. Only if the physical means
   are spent; none has been needed (section 4).

3 Area
======

The drop-in pins the tile core at 104.004 x 52.380 um (5,447.7 um2). The
project's floorplan check holds cells and taps on the routed tile within
57.5% to 58.5% of it, so they may total at most 3,186.9 um2; release 1.1
used 3,164 um2 (58.08%). The floorplan stage of ``flow/sdm_tile_sg12``
takes die and core from its settings, not from the netlist. Closure has
therefore about 23 um2, and every hold cell counts in it.

4 Attempts on the tile
======================

Each run rebuilt the tile from synthesis to the final database on four
threads in under 40 s. Figures are the flow's own timing at SS and FF
(``build/sdm_tile_sg12/reports/summary.txt``) and the retime script on the
routed netlist with the flow's extraction.

1. Tile run 1: synthesis at 833.333 ps at medium effort (2,741.1 um2,
   12.4% SLVT, estimated slack +21.2 ps), then the stages unchanged but for
   the pinned core. Routed: setup +20.5 ps, hold +6.25 ps, 20,909 cells,
   4.2% SLVT, utilization 58.95%. Every class met (worst T4 +25.23 ps).
   The floorplan check fails utilization (58.95% against 58.5%): 24 um2 too
   many. Against release 1.1 the logic grew in mux and XOR cells (``AO22``
   +19.5 um2, ``XOR2`` +12.6 um2), not in buffers (-10.4 um2).
2. Tile run 2: synthesis at effort high, which builds at medium and high
   and keeps the better (2,703.3 um2, 10.3% SLVT, estimated +19.0 ps;
   effort max gave the same netlist). Routed: setup +16.6 ps, hold
   +7.53 ps, 20,764 cells, 3.8% SLVT, utilization 58.09%; worst classes
   T5 +17.44 ps, T6 +24.08 ps, T4 +34.25 ps, T7 bit 0 +95.18 ps at SS.
   Bit-slice 1,728 of 1,728 within 2 um, floorplan check 17 of 17 at the
   finish database, LEF abstract equal to release 1.1's byte for byte.

5 Sign-off of the tile
======================

Sign-off run 1 of ``sdm_tile_sg12`` (commit ``2aad297`` with the
configuration of ``ee5b077``, ``--record``) read tile run 2: SIGNOFF PASS,
29 checks (``excerpts/sdm_tile_sg12_signoff_run1.txt``). Setup +27.164 ps
at SS, hold +7.131 ps at FF, 16.05 mW on the workload at 833.333 ps, static
drop 0.166% (VDD) and 0.167% (VSS) against 0.6%, ``frozen`` (ports, pins,
pin order and outline against release 1.1's tile) and ``goals``
(``die_area_um2`` 5,715.9 within 5,715 to 5,716) passed, ECO 1's fault
caught by ``llr_bound``, mutants 30 of 30. ``equiv`` notes that 123 of
10,395 compare points rest on 20,000 random cycles. DRC: five more seeded
draws (``--seed 1`` to ``5``) with the run's own checked 57 of the 66
windows (``excerpts/sdm_tile_sg12_drc_windows.txt``); no draw found a
marker beyond the rules that stock blocks break. The unchecked windows lie
on the west and east edges and at (1, 2) and (9, 2).

6 Result against the plan
=========================

``make sg12-compare`` (``scripts/sg12/compare.py``, ``build/sg12/compare.txt``)
sets release 1.1 at 925.926 ps, release 1.1 at 833.333 ps and the speed
grade side by side, at SS on the flow's extraction for the classes and on
sign-off's figures for the rest.

=================  ===============  ===============  ===============
Class, setup (ps)  1.1 at 925.926   1.1 at 833.333   sg12 at 833.333
=================  ===============  ===============  ===============
T4, pair table     35.95            -56.64           38.55
T4, minima         37.79            -54.81           40.84
T5                 40.98            -51.61           27.16
T6                 37.75            -54.84           30.88
T7, bit 0          44.66            -47.94           97.57
Every class        35.95            -56.64           27.16
=================  ===============  ===============  ===============

1. Synthesis at the new period at effort high closed every class with
   +27 ps or more, for no growth in cell area (3,141.9 um2 against
   3,144.6 um2 in release 1.1) and 58.09% of the pinned core.
2. SLVT went from 2.1% to 3.77% of the cells (782 cells), far below the
   22% that the plan's estimate allowed for; the repair took it on
   failing paths only.
3. Placement of the format registers, early launch, useful skew and the
   RTL copies of item 7 were not needed, and none was tried.
4. Hold at FF is +7.13 ps against +6.92 ps; the tile's clock skew fell from
   18.57 to 11.77 ps and its latency rose from 177.92 to 180.47 ps.
5. Power rose from 14.50 to 16.05 mW (10.7%, against 11.1% for the clock);
   static drop from 0.157% to 0.167%.
