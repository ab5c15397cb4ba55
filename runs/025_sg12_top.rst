.. ---------------------------------------------------------------------------
.. 025_sg12_top.rst : sdm_top_sg12, the top of the 1.2 GHz speed grade
.. ---------------------------------------------------------------------------

=======================================================
Run 025: ``sdm_top_sg12``, the top of the 1.2 GHz grade
=======================================================

``sdm_top_sg12`` is a new implementation of release 1.1's top from
synthesis at 833.333 ps (effort high, 8,225 cells, estimated slack
+201.8 ps on ``clk_core``), on the sg12 tile's views of tile run 2 (run
record 024). Its scripts, ``flow/sdm_top_sg12``, are release 1.1's with the
level's name and paths, with four changes:

1. Floorplan. Die (395.280 x 197.640 um), bands (north 6.480, south 10.260,
   west 23.328, east 30.024 um), tile rows and columns are pinned in the
   settings at release 1.1's; the floorplan stops if a band's cells would
   need more room.
2. Spare cells. ``spares.tcl``, sourced by the place stage after global
   placement, places 180 gates in 18 groups (sdm_top floorplan, section
   11).
3. Port hold-cell trim. ``hold_trim.tcl`` runs in the detailed-route stage
   after the tiles' clock balancing (section 2).
4. Picture. ``picture.tcl`` draws the spare groups by name.

1 Drop-in
=========

The top's LEF abstract equals release 1.1's byte for byte
(``make sdm_top_sg12-check-abstract``; ``scripts/check_abstract.tcl``
agrees, 1,658 pins, and fails on a copy with ``tx_in[0]`` moved). Pins,
macro places and the power grid of ``pins.def`` match release 1.1's section
by section. Channels are 10.260 and 10.584 um; the pass-through bus has 448
wires, each at least 98.7% on M7. Sign-off's ``frozen`` check against
release 1.1's final DEF, keeping ports, pins, pin order and outline,
passed.

2 Attempts
==========

Each attempt rebuilt the stages on four threads in about 100 s, 60 s of it
detailed routing. Sign-off figures are ``--only slack,electrical`` runs.

1. Run 1: the flow as copied. Routed with 0 violations; flow setup
   +19.9 ps, hold +5.71 ps. Sign-off setup +10.778 ps at SS, below DR-10's
   +27.5 ps. The worst paths were ``tx_in[426]`` to ``tx_in[447]`` into
   stage A: 22 registers on one clock leaf in the north-east corner, which
   runs late at FF. Hold repair had given each of them three delay cells
   (about 220 ps at SS), and on routed wires their hold at FF still had 32
   to 33 ps to spare; the router's own repair after detailed routing does
   not give that back.
2. Hold margin of 2 ps in place of 5 ps: hold failed at FF (-2.9 ps).
   Dropped.
3. Run 2, kept: ``hold_trim.tcl`` gives a port register with under 60 ps of
   setup a smaller first hold cell (``BUFx2`` or ``HB3xp67``) only where its
   hold at FF stays at 15 ps or more, then routes the changed nets
   (``tools/pnr/top_hold_trim.tcl``). It changed 86 cells; the router's
   repair then took another path's hold from 1.86 ps back to 5.23 ps.
   Sign-off setup +44.967 ps (``tx_in[214]`` to stage A), hold +6.233 ps
   (an LLR buffer register into SRAM 3), output setup +146.9 ps; clock
   checks 16 of 16, port-register skew 23.2 ps at SS against 41.7 ps.

Flow figures of run 2 (``reports/summary.txt``):

======  =========  ===  ==========  ======  ======  ======  ==========
Stage   WNS (ps)   TNS  Hold (ps)   Util.   Cells   SLVT    Area (um2)
======  =========  ===  ==========  ======  ======  ======  ==========
place   +185.1     0    n/a         63.86%  11,609  2.2%    49,663.8
cts     +22.8      0    +5.32       64.18%  13,858  1.8%    49,916.4
grt     +12.5      0    +5.51       64.47%  17,595  5.2%    50,141.3
finish  +52.1      0    +5.71       64.47%  17,623  5.2%    50,142.7
======  =========  ===  ==========  ======  ======  ======  ==========

Global routing had 2 gcell edges into the reserve and no overflow; detailed
routing ended with 0 violations.

3 Sign-off
==========

Sign-off run 1 of ``sdm_top_sg12`` (commit ``1d39adc``, ``--record``):
SIGNOFF PASS, 30 checks, ``levels`` on the sg12 tile's sign-off run 1
(``excerpts/sdm_top_sg12_signoff_run1.txt``). Setup +44.967 ps at SS, hold
+6.233 ps at FF, 201.5 mW on the workload at 833.333 ps, static drop 1.19%
(VDD) and 1.06% (VSS) against 2.4%, mutants 28 of 30 as in release 1.1 (the
same survivors 8 and 17). DRC took 814 s of the run. Three seeded draws
(``--seed 1`` to ``3``, 639, 656 and 585 s) with the run's own checked 329
of the top's 800 windows (``excerpts/sdm_top_sg12_drc_windows.txt``); no draw
found a marker beyond the rules that stock blocks break. The draws ran
without ``-j``, so each took every core while release run R5 ran beside
it; draws 4 and 5 were stopped for that reason and are not counted.

4 Own checks
============

1. Floorplan 17 of 17, channels 11 of 11, pass-through, scan flush of the 8
   chains, spares (8 items) with its failing cases, abstract.
2. Cells 17,609 (125.8% of the 14,000 planned), SLVT 5.17%.
3. Flat timing of the pair (``make sg12-flat-timing``): PASS in both modes at
   SS and FF. Functional setup +27.16 ps flat at SS on sign-off's
   parasitics (the tile's worst path), hold +2.03 ps flat at FF, on
   ``sym_vld`` to ``u_west.r1_valid``, against +6.23 ps at the top alone.
   Release 1.1's flat hold was +4.18 ps.
4. Clock report (``make sg12-clock-report``): boundary registers within
   20.23, 14.57 and 15.12 ps of their tile's mean at SS, TT and FF, flat on
   sign-off's parasitics, and within 22.52 ps at SS on the flow's, against
   30 ps.
5. Spare cells: 180 gates, 1.02% of 17,609 cells, every input tied (378
   pins on 36 ties), every output open, each inside its group's box.

5 Weaknesses
============

1. Flat hold at FF is +2.03 ps, 4.2 ps below the top alone; the path is a
   top input port register, which the top's own hold repair sees through the
   tiles' views only.
2. Each spare cell is under a pixel in ``doc/images/sdm_top_sg12_final.png``;
   the groups are marked by name labels.
3. The 36 tie cells drive 378 inputs, 10.5 on average; the router warns
   (RSZ-9918) and leaves them, since they are ``set_dont_touch``.
4. ``hold_trim.tcl`` judges hold on the flow's extraction, which lay within
   about 1 ps of sign-off's on this layout.
5. ``flow/flat.mk`` copies the layouts into ``build/flat_sg12/inputs`` with
   their file times (``cp -p``). The top was rebuilt while the first flat
   sessions ran, and five sessions that had read the older top stayed up
   to date; their reports were deleted and run again, so every figure of
   section 4 is on top run 2. A clean build is not affected.
