.. ---------------------------------------------------------------------------
.. 016_flat_timing.rst : flat timing and clock insertion across the levels
.. ---------------------------------------------------------------------------

============================================
Run 016: flat timing and clocks of the block
============================================

Sign-off times ``sdm_tile`` and ``sdm_top`` one at a time, the top with the
tiles as their Liberty views. Run 016 times the whole block flat at SS and FF
in both modes, repeats each level alone with the same timer for comparison,
and measures clock insertion and skew per level and flat at SS, TT and FF.
The scripts are ``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl``
(OpenSTA 3.1.0, four threads), driven by ``make flat-timing`` and
``make clock-report`` (``flow/flat.mk``). The results were written up in the
timing document (Rigaudon-SDM timing across the levels), which now gives
those of run 019.

1 What was run
==============

The final run started at 02:36 UTC on 2026-12-23, after whole sign-off run 2
of the top had passed at 02:32 UTC, as follows.

1. ``make flat-timing``: 24 sessions, the scopes flat, ``sdm_top`` and
   ``sdm_tile`` in ``func`` and ``shift`` at SS and FF on two sets of
   inputs, then the summary. 22 min 48 s.
2. ``make clock-report``: 18 sessions, the three scopes at SS, TT and FF on
   both sets in functional mode, then the summary. 16 min 51 s.

Both sets are the layouts that the last whole sign-off runs judged: the top
rebuilt with port buffers and the tile of whole sign-off run 2. The inputs, copied
into ``build/flat/inputs`` with their file times, are listed below.

========  ==========================================  ========================  ==================
Set       File                                        Written (UTC)             SHA-256, first 16
========  ==========================================  ========================  ==================
flow      ``build/sdm_top/final/sdm_top.v``           2026-12-23 01:57:24       ``ef520399d13c377a``
flow      ``build/sdm_top/final/sdm_top.spef``        2026-12-23 01:57:25       ``010949b54fbf02af``
flow      ``build/sdm_tile/final/sdm_tile.v``         2026-12-23 00:14:44       ``e0565e81b5512b20``
flow      ``build/sdm_tile/final/sdm_tile.spef``      2026-12-23 00:14:45       ``0af8407da0011873``
sign-off  top ``layout/final.v``                      2026-12-23 02:21:00       ``96f2a5a9b2235c04``
sign-off  top ``parasitics/SS.spef``                  2026-12-23 02:21:06       ``88e7628032f54335``
sign-off  top ``report.json``                         2026-12-23 02:32:53       (whole run 2, PASS)
sign-off  tile ``layout/final.v``                     2026-12-23 00:15:09       ``98598ac8f69e8731``
sign-off  tile ``parasitics/SS.spef``                 2026-12-23 00:15:17       ``10ba0b44fe3d98e4``
both      ``build/sdm_tile/views/sdm_tile_ss.lib``    2026-12-23 00:21:11       ``d0473177d94cd0f4``
========  ==========================================  ========================  ==================

The top's files of 01:02 and 01:32 UTC, which the development sessions read,
have the same content as those of 01:57. The tile view's hash is the one that
the top's sign-off report lists. Whole sign-off runs 3 of both levels, which
ran during run 016 on the same layouts, wrote the same netlists and SPEF byte
for byte and the same slack and clock figures as runs 2.

A flat session linked 182,414 leaf instances and took 128 to 153 s and 2.6
to 3.0 GB. A top session took 12 to 13 s and 0.44 GB, a tile session 16 to
19 s and 0.48 to 0.52 GB.

2 Report lines
==============

The flat session at SS in functional mode on the sign-off set reported as
follows.

.. code-block:: text

   figure leaf_instances 182414
   figure unannotated_drivers 759
   figure unannotated_without_load 759
   figure unannotated_loaded 0
     set_timing_derate -early 0.9500
     set_timing_derate -late 1.0500
     set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
     set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
     reference pin u_tile2/u_metric.metric_y[13][2]$_DFF_P_/CLK at 341.38 ps (early 314.30, late 368.47)
   figure unclocked_register_pins 0
   figure unconstrained_endpoints 0
   figure setup_worst_slack 35.96
   figure hold_worst_slack 15.48

The 759 drivers without parasitics have no other pin on their net: 688
unused full-adder carries in the tiles, 48 unused SRAM data bits and the
top's 23 unread inputs.

3 Comparison
============

The summary (``build/flat/flat_timing.rpt``) gives the worst slack of each
mode, corner and check. The functional rows are given below, in ps.

======  ======  ============  ===========  ===========  ==========  ==========
Corner  Check   Hierarchical  Level alone  Level alone  Flat        Flat, flow
                (sign-off)    (tile)       (top)                    set
======  ======  ============  ===========  ===========  ==========  ==========
SS      setup   35.95         35.95        120.40       35.96       29.48
SS      hold    15.48         21.87        15.48        15.48       14.99
FF      setup   256.69        417.89       256.26       249.82      246.22
FF      hold    4.18          6.92         4.18         4.18        4.73
======  ======  ============  ===========  ===========  ==========  ==========

The level scopes give sign-off's figures within 0.01 ps, but for the top's
functional setup (120.40 against 119.90 ps at SS, 256.26 against
256.69 ps at FF). Those are input port paths, and OpenSTA's reference mean
takes in the SRAM and tile-view clock pins, which sign-off leaves out: it
reads 329.52 ps against sign-off's 329.96 ps at SS.

Flat and hierarchical worst slack agree within 0.01 ps in every row but
setup at FF, where the flat figure is 6.9 ps lower. The cause is the port
budgets' reference. Flat, the mean arrival of ``clk_core`` takes in the
tiles' registers, which lie 12.9 ps after the top's own at SS, and the
reference register moves into a tile. ``tx_in[172]`` then counts from a later
arrival:

.. code-block:: text

   top alone, SS   500.00  854.29 v input external delay    slack 120.40
   flat, SS        500.00  868.47 v input external delay    slack 106.22
   top alone, FF   500.00  720.59 v input external delay    slack 256.26
   flat, FF        500.00  727.03 v input external delay    slack 249.82

Paths inside a tile agree within 0.02 ps and data paths between the top and
the tiles within 4.3 ps, so the views model the tiles closely. Shift mode
shows the same figures as the hierarchy. The flow set's lower tile setup
(29.46 against 35.95 ps) is the router's extraction against sign-off's.

The clock summary (``build/flat/clock_report.rpt``) gives the level figures
of sign-off on the sign-off set (tile 177.91 ps mean and 18.57 ps spread,
top 329.96 and 42.82 ps at SS). Flat, the tiles' 27,776 registers lie 12.9 ps
(SS), 9.5 ps (TT) and 7.0 ps (FF) after the top's 3,460, and all
``clk_core`` registers spread 52.2, 37.6 and 29.1 ps. The views place each
tile's register mean within 1.0 ps of the flat figure, but their insertion
tables span 30.3 ps where a flat tile spans 46.0 to 46.4 ps from earliest
early to latest late arrival.

The boundary registers lie up to 36.65 ps from their tile's mean at SS flat
(a capturing register of ``u_tile6``; also ``u_tile5`` at 31.79 ps and
``u_tile0`` at 31.34 ps), beyond the 30 ps that the tile's port budgets
assume (Port budgets, section 2.4). The boundary paths still have 479.67 ps
of setup and 85.17 ps of hold slack at least, flat at SS, so the budgets
hold on this layout. The offset is reported for the top's clock tree; the
report does not name the register.

Development sessions earlier in the run read the top of whole sign-off run
1 (layout run 014) as the sign-off set. They showed the same pattern: flat
setup at FF 230.40 ps against the hierarchical 235.56 ps, the reference mean
moving from 202.18 to 206.27 ps, and a largest boundary offset of 29.59 ps.

4 Failures shown
================

Each check was run once on a bad input, in ``build/flat/bad``, and failed
with exit 1 as follows.

==============================================  ===============================================================
Bad input                                       Report line
==============================================  ===============================================================
Top SPEF path that does not exist               ``FAIL session stopped: top_spef: no file at ...``
The tile's SPEF given as the top's              ``... sdm_tile.spef holds design 'sdm_tile', not sdm_top``
Sign-off run 1's top SPEF, rebuilt netlist      ``139628 warnings reading ... SS.spef, first: ... net9219 not found``
``SIGNOFF_MODE=flow``                           ``FAIL session stopped: SIGNOFF_MODE must be func or shift``
SDC copy naming a port that does not exist      ``1 warnings reading ... port 'no_such_port' not found``
SDC copy with 60 ps of setup uncertainty        ``FAIL setup: worst slack -2.52 ps, 64 endpoints fail``
Clock report, tile SPEF path missing            ``FAIL session stopped: tile_spef: no file at ...``
Flat summary, ``hold`` section taken out        ``FAIL no section 'hold' in ...flat/func_FF/timing.rpt``
Clock summary, ``boundary`` section taken out   ``FAIL no section 'boundary' in ...flat/TT/clocks.rpt``
==============================================  ===============================================================

The bad sessions ran the flat scope at SS in functional mode, on the flow
set. The summaries ran on copies of the development reports. An exploratory
tile session in shift mode with the kit's stock sequential library left
6,073 endpoints unconstrained, since the clock gates' falling arc is
conditional; the scripts read a run-time copy without that condition, and
the unconstrained-endpoint check fails on any such endpoint. The check of a
sign-off report older than its netlist was not run on a bad input.

5 Unchecked
===========

1. Recovery, removal, pulse width and electrical limits are not reported;
   sign-off judges them at each level.
2. One set of RC rules serves every corner, so SS and FF differ in cells
   alone; the SRAM's paths use its typical view at every corner.
3. The 30 ps boundary offset is reported, not judged; flat slack judges the
   budgets.
4. Crosstalk is not modelled.
5. The clock report measures functional mode only.
