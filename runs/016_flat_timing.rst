.. ---------------------------------------------------------------------------
.. 016_flat_timing.rst : flat timing and clock insertion across the levels
.. ---------------------------------------------------------------------------

===========================================
Run 016: flat timing and clocks of the block
===========================================

Sign-off times ``sdm_tile`` and ``sdm_top`` one at a time, the top with the
tiles as their Liberty views. Run 016 times the whole block flat at SS and FF
in both modes, repeats each level alone with the same timer for comparison,
and measures clock insertion and skew per level and flat at SS, TT and FF.
The scripts are ``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl``
(OpenSTA 3.1.0, four threads), driven by ``make flat-timing`` and
``make clock-report`` (``flow/flat.mk``). The results are written up in
the timing document (Rigaudon-SDM timing across the levels).

1 What was run
==============

The final run started at 02:14 UTC on 2026-12-23, as follows.

1. ``make flat-timing``: 24 sessions, the scopes flat, ``sdm_top`` and
   ``sdm_tile`` in ``func`` and ``shift`` at SS and FF, each on two sets of
   inputs, then the summary. 23 min 40 s.
2. ``make clock-report``: 18 sessions, the three scopes at SS, TT and FF on
   both sets, functional mode, then the summary. 14 min 50 s.

The flow set is the routed levels as they stood: ``build/sdm_top/final``
written at 01:57:24 UTC (``sdm_top.v``, SHA-256 ``ef520399d13c377a``, and
``sdm_top.spef``, ``010949b54fbf02af``), the top rebuilt with port buffers,
and ``build/sdm_tile/final`` of 00:14:44 UTC. The top's files of 01:02 and
01:32 UTC, which earlier runs read, have the same content. The sign-off set
is the netlist and per-corner SPEF that the whole sign-off runs wrote: top
run 1 (layout run 014) and tile run 2, with the tile views whose hashes
that top run lists (``sdm_tile_ss.lib`` ``d0473177d94cd0f4``).

A flat session linked 182,414 leaf instances (185,770 on the sign-off set)
and took 122 to 161 s of wall time and 2.7 to 3.0 GB. A top session took
12 to 17 s and a tile session 16 to 23 s, about 0.5 GB each.

2 Report lines
==============

The flat session at SS in functional mode on the sign-off set reported as
follows.

.. code-block:: text

   figure leaf_instances 185770
   figure unannotated_drivers 807
   figure unannotated_without_load 807
   figure unannotated_loaded 0
     set_timing_derate -early 0.9500
     set_timing_derate -late 1.0500
     set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
     set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
   figure mean_arrival_clk_core 334.30
   figure unclocked_register_pins 0
   figure unconstrained_endpoints 0
   figure setup_worst_slack 35.96
   figure hold_worst_slack 21.08

The 807 drivers without parasitics have no other pin on their net: 688
unused full-adder carries in the tiles, unused SRAM data bits and the top's
unread inputs.

3 Comparison
============

The summary (``build/flat/flat_timing.rpt``) gives the worst slack of each
mode, corner and check. The functional rows are given below, in ps.

======  ======  ==========  ==========  ==========  ===========  ==========
Corner  Check   Hier.       Flat,       Flow set,   Flow set,    Flat,
                (sign-off)  sign-off    tile        top          flow set
                            set
======  ======  ==========  ==========  ==========  ===========  ==========
SS      setup   35.95       35.96       29.46       115.75       29.48
SS      hold    21.08       21.08       22.18       14.99        14.99
FF      setup   235.56      230.40      413.24      254.20       246.22
FF      hold    6.07        6.07        7.12        4.73         4.73
======  ======  ==========  ==========  ==========  ===========  ==========

The level scopes on the sign-off set give sign-off's figures within 0.05 ps,
and 0.20 ps for the top's setup at FF. Flat and hierarchical worst slack
agree in every row but setup at FF, where the flat figure is 5.2 ps (sign-off
set) and 8.0 ps (flow set) lower. The cause is the port budgets' reference:
flat, the mean arrival of ``clk_core`` takes in the tiles' registers, which
lie 8.0 ps after the top's own at SS, and the reference register moves into
a tile. The input ``tx_in[271]`` then counts from a late arrival of
360.48 ps in place of 350.97 ps at SS:

.. code-block:: text

   top alone   500.00  850.97 v input external delay     ->   76.00 slack
   flat        500.00  860.48 v input external delay     ->   66.50 slack

Paths inside a tile agree within 0.02 ps, and data paths between the top
and the tiles within 4.7 ps, so the views model the tiles closely. Shift
mode shows the same pattern. The flow set's lower tile setup (29.46 against
35.95 ps) is the router's extraction against sign-off's, and its top's
lower hold (14.99 and 4.73 ps, ``hwdata`` to the AHB registers) belongs to
the rebuilt top in both the hierarchical and the flat session.

The clock summary (``build/flat/clock_report.rpt``) gives the level figures
of sign-off exactly on the sign-off set (tile 177.91 ps mean and 18.57 ps
spread, top 327.18 and 38.67 ps at SS). Flat, the tiles' 27,776 registers
lie 8.0 ps (SS), 5.9 ps (TT) and 4.4 ps (FF) after the top's 3,460, and all
``clk_core`` registers spread 44.0, 31.3 and 26.7 ps. The views place each
tile's register mean within 1.0 ps of the flat figure, but their insertion
tables span 30.3 ps where the flat tile spans 46.4 ps from earliest early
to latest late arrival.

The boundary registers of the flow set's top lie up to 39.06 ps from their
tile's mean at SS (a capturing register of ``u_tile6``), beyond the 30 ps
that the tile's port budgets assume (Port budgets, section 2.4). On the
sign-off set the largest offset is 29.59 ps flat. The flow set's boundary
paths still have 472.13 ps of setup and 102.86 ps of hold slack flat at
SS, so the budgets hold on this layout; the offset is reported for the
top's clock tree.

4 Failures shown
================

Each check was run once on a bad input, in ``build/flat/bad``, and failed
with exit 1 as follows.

==============================================  ===============================================================
Bad input                                       Report line
==============================================  ===============================================================
Top SPEF path that does not exist               ``FAIL session stopped: top_spef: no file at ...``
The tile's SPEF given as the top's              ``... sdm_tile.spef holds design 'sdm_tile', not sdm_top``
Sign-off's top SPEF with the rebuilt netlist    ``139628 warnings reading ... SS.spef, first: ... net net9219 not found``
``SIGNOFF_MODE=flow``                           ``SIGNOFF_MODE must be func or shift``
SDC copy naming a port that does not exist      ``1 warnings reading ...sdm_top_bad_port.sdc ... port 'no_such_port' not found``
SDC copy with 60 ps of setup uncertainty        ``FAIL setup: worst slack -2.52 ps, 64 endpoints fail``
Clock report, tile SPEF path missing            ``FAIL session stopped: tile_spef: no file at ...``
Flat summary, ``hold`` section taken out        ``FAIL no section 'hold' in ...flat/func_FF/timing.rpt``
Clock summary, ``boundary`` section taken out   ``FAIL no section 'boundary' in ...flat/TT/clocks.rpt``
==============================================  ===============================================================

An exploratory tile session in shift mode with the kit's stock sequential
library left 6,073 endpoints unconstrained, since the clock gates' falling
arc is conditional; the scripts read a run-time copy without that condition,
and the unconstrained-endpoint check fails on any such endpoint.

5 Unchecked
===========

1. Recovery, removal, pulse width and electrical limits are not reported;
   sign-off judges them per level.
2. Only one set of RC rules exists, so SS and FF differ in cells alone; the
   SRAM's paths use its typical view at every corner.
3. The 30 ps boundary offset is reported, not judged; flat slack judges the
   budgets.
4. Crosstalk is not modelled.
5. The clock report measures functional mode only.
