.. ---------------------------------------------------------------------------
.. timing.rst : flat and hierarchical timing, clock insertion and skew
.. ---------------------------------------------------------------------------

=====================================
Rigaudon-SDM timing across the levels
=====================================

Rigaudon-SDM is hardened in two levels, ``sdm_tile`` (placed eight times as
``u_tile0`` to ``u_tile7``) and ``sdm_top``. Sign-off times each level
alone. The top sees each tile through its Liberty view, so the paths inside
a tile and the real meeting of the top's clock tree with the tiles' trees
are not judged there. This document gives the flat timing of the whole
block, its comparison with the hierarchical figures, and the clock
insertion and skew of each level and of the whole block. Every figure
below is from run 016 (run record 016, flat timing and clocks).

The flat timing passes in both modes at SS and FF: no setup or hold slack
is negative. The flat worst slack equals the hierarchical worst within
0.01 ps in every mode, corner and check but one. Functional setup at FF is
6.9 ps lower flat, because the port budgets' reference moves into the
tiles (section 2.3, item 3).

1 Method
========

1.1 Inputs
----------

Both levels are timed as routed and signed off: the top of whole sign-off
run 2 (the top rebuilt with port buffers, ``build/sdm_top/final`` of
2026-12-23 01:57 UTC) and the tile of whole sign-off run 2 (00:14 UTC).
Sign-off runs 3 of both levels read the same layouts and gave the same
timing figures. Two
sets of netlists and parasitics of these layouts are timed in the same way,
as the following table gives.

=========  =======================================  ===========================================
Set        Netlists                                 Parasitics
=========  =======================================  ===========================================
sign-off   the netlists that sign-off exported      sign-off's own extraction of each level,
                                                    one SPEF per corner
flow       ``sdm_top.v`` and ``sdm_tile.v`` in      ``sdm_top.spef`` and ``sdm_tile.spef``, the
           each level's ``final`` folder            router's extraction beside each netlist
=========  =======================================  ===========================================

The sign-off set is the main one, since it pairs with sign-off's figures.
The flow set shows how far the router's extraction moves them. Both sets
read ``constraints/sdm_top.sdc`` (``constraints/sdm_tile.sdc`` for the tile
alone), the kit's NLDM Liberty at the corner for the LVT and SLVT cells (the
netlists hold no RVT cell), the SRAM's typical view, and for the top alone
the tile's views ``sdm_tile_{ss,tt,ff}.lib``. The make targets copy every
input into ``build/flat/inputs`` with its file time, so that all sessions of
one run read one layout while a level is rebuilt or signed off again.

1.2 Scopes
----------

Each session times one scope in one mode at one corner, in OpenSTA with
four threads. The scopes are given in the following table.

==========  ==================================================================
Scope       What is read
==========  ==================================================================
flat        top netlist and tile netlist, linked at ``sdm_top``; the top's SPEF,
            and the tile's SPEF once for each tile with ``-path u_tileN``
sdm_top     top netlist with the tiles as their timing views; the top's SPEF
sdm_tile    tile netlist alone with its own SPEF and SDC
==========  ==================================================================

The two level scopes repeat sign-off's hierarchical timing with the same
timer and settings as the flat scope, so that a difference between a level
scope and the flat scope comes from the hierarchy alone.

1.3 Constraints
---------------

Each level's SDC is read as it stands, after the parasitics, with
``::clock_tree_built`` set to 1 and every clock propagated. The timer then
holds the following, as written back by ``write_sdc``.

1. Derates of 0.95 early and 1.05 late on every cell and net delay, and of
   0.90 and 1.10 on the SRAM cells, which have a typical view only.
2. Clock uncertainty of 28 ps for setup and 8 ps for hold on ``clk_core``
   and ``clk_fab``.
3. Case analysis on ``scan_en`` and ``test_mode`` (0 in ``func``, 1 in
   ``shift``) and the mode's periods (925.926 and 2,500 ps, or 10,000 ps).
4. Port budgets counted from the register whose clock arrival lies nearest
   the mean arrival of the clock's registers. In the flat scope the tiles'
   registers are registers of ``clk_core`` too, so they enter the mean.

The kit's clock-gate cells carry a condition on the falling arc from
``CLK`` to ``GCLK``, with which OpenSTA passes no clock through a gate
whose ``ENA`` or ``SE`` is held at 1. With the stock library, the tile
alone in shift mode had 6,073 unconstrained endpoints (an exploratory
session of run 016). Each session therefore reads a run-time copy of the
kit's sequential library in ``build/flat/liberty`` with that condition
taken off the ten clock-gate cells, as sign-off's own timing does.

1.4 Checks
----------

A session fails (exit 1) in each of the following cases.

1. An input file is missing, a SPEF names another design in its
   ``*DESIGN`` line, or reading a SPEF or the SDC gives any warning.
2. A driver with a load has no parasitics, or has them on part of its net.
   Drivers whose net has no other pin (688 unused adder carries in the
   tiles, 48 unused SRAM data bits, 23 unread inputs of the top) carry no
   wire and are counted apart.
3. A register clock pin has no clock, or an endpoint is unconstrained.
4. Any setup or hold slack is negative.

The summary step fails when a session's report is missing, failed or lacks
a section, or when a sign-off report is older than the netlist beside it.
Section 4 of run record 016 shows each case failing once on a bad input.

2 Slack
=======

2.1 Worst slack
---------------

The worst slack of each mode, corner and check is given in the following
table, in ps. The sign-off columns are sign-off's figures of each level
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_*``), and the hierarchical
worst is the lower of the two. The flat columns are sessions of run 016.

=====  ======  =====  ========  ========  ============  ========  ==========
Mode   Corner  Check  Sign-off  Sign-off  Hierarchical  Flat      Flat, flow
                      tile      top       worst                   set
=====  ======  =====  ========  ========  ============  ========  ==========
func   SS      setup  35.95     119.90    35.95         35.96     29.48
func   SS      hold   21.87     15.48     15.48         15.48     14.99
func   FF      setup  417.89    256.69    256.69        249.82    246.22
func   FF      hold   6.92      4.18      4.18          4.18      4.73
shift  SS      setup  7,740.87  743.99    743.99        743.99    739.05
shift  SS      hold   21.87     15.48     15.48         15.48     14.99
shift  FF      setup  7,856.40  832.90    832.90        832.90    830.64
shift  FF      hold   6.92      4.18      4.18          4.18      4.73
=====  ======  =====  ========  ========  ============  ========  ==========

The level scopes on the sign-off set give sign-off's figures within
0.01 ps, but for the top's functional setup: 120.40 against 119.90 ps at SS
and 256.26 against 256.69 ps at FF (section 4, item 4). Flat, 64,868
endpoints are timed for setup and 64,493 for hold, and none fails.

2.2 Path classes
----------------

Paths are classed by where they start and end: inside a tile, inside the
top, between the top's registers and a tile, and from or to a port. The
worst slack of each class on the sign-off set in functional mode is given
in the following table, in ps. The level column of the first row is the
tile alone; the others are the top alone, where a tile is its view and its
paths end or start at the tile's pin.

======================  ========  ========  ========  ========  ========  ========  ========  ========
Class                   SS setup            FF setup            SS hold             FF hold
----------------------  ------------------  ------------------  ------------------  ------------------
\                       Level     Flat      Level     Flat      Level     Flat      Level     Flat
======================  ========  ========  ========  ========  ========  ========  ========  ========
inside a tile           35.95     35.96     417.89    417.88    21.87     21.86     6.92      6.92
inside the top          194.29    194.29    507.88    507.88    18.11     18.11     4.18      4.18
top to tile             535.81    537.24    703.40    704.14    84.51     85.17     31.81     31.36
tile to top             475.35    479.67    677.76    679.59    102.16    100.93    44.98     44.69
input port to top       120.40    106.22    256.26    249.82    15.48     15.48     4.83      4.83
top to output port      203.22    217.40    305.62    312.06    55.48     45.93     29.98     23.54
input port to tile      295.78    282.95    481.68    475.76    41.40     50.66     15.53     21.02
tile to output port     332.64    347.82    518.96    525.80    134.67    124.23    68.42     61.70
======================  ========  ========  ========  ========  ========  ========  ========  ========

Ports into and out of a tile are the top pins of the tiles' scan chains.

2.3 Differences and their causes
--------------------------------

1. Paths inside a tile. Flat and alone differ by at most 0.02 ps in every
   mode and corner, on both sets. The tile's worst path
   (``u_format.active_pair`` to ``u_combiner.class_sum_cy``, the same alone
   and flat) launches and captures through the tile's own tree. The top's tree up to the tile's root clock buffer is common to both
   ends, so its derated part is given back as reconvergence pessimism, and
   the slew at the tile's entry (10 to 20 ps flat, 24 ps from the tile SDC's
   driving cell alone) reaches both ends alike.
2. Data paths between the top and the tiles. They differ from the views'
   figures by 0.7 to 4.3 ps for setup and by 0.3 to 1.2 ps for hold, in
   both directions, so the views model each tile's pin timing closely. The
   largest change is tile to top at SS setup (+4.3 ps), into the R11 clock
   gate of ``u_lane6``. The view gives the pin ``dec_vld`` one
   clock-to-output table; flat, the launching register inside ``u_tile6``
   is timed with its own clock arrival.
3. Port paths. Port budgets count from the register nearest the mean clock
   arrival of ``clk_core``. Flat, the mean takes in the tiles' 27,776
   registers, which are clocked 12.9 ps (SS) and 7.0 ps (FF) after the
   top's own (section 3.2). The mean moves from 329.52 to 341.38 ps at SS
   and from 205.35 to 211.79 ps at FF, and the reference moves from a top
   register into a tile. The input delays count from that register's late
   arrival, 354.29 ps in the top alone and 368.47 ps flat at SS (220.59 and
   227.03 ps at FF). The setup slack of inputs therefore falls by 14.2 ps
   (SS) and 6.4 ps (FF), that of outputs rises by as much, and hold moves
   the other way. This is the only cause that moves a worst figure: flat
   setup at FF is 249.82 ps, from ``tx_in[172]`` to stage A, 6.9 ps below
   the hierarchical worst. At SS the same path keeps 106.22 ps, above the
   tile's 35.96 ps. ``clk_fab`` has no tile register, so its budgets do
   not move, and the worst hold paths (``hwdata[1]`` to the AHB registers
   at SS, two neighbours on the scan chain of pass-through stage B at FF)
   are the same flat.
4. Extraction. The flow set times the same layouts with the router's
   extraction. Its tile has 6.5 ps less setup slack at SS (29.46 against
   35.95 ps alone), and its flat figure follows that tile (29.48 ps). Its
   top's worst hold is 14.99 ps at SS and 4.73 ps at FF, both from
   ``hwdata[1]``, against 15.48 and 4.18 ps. Flat and alone agree on the flow
   set as they do on the sign-off set, with functional setup at FF 8.0 ps
   lower flat (246.22 against 254.20 ps) for the cause of item 3.
5. Shift mode. Hold is the same as in functional mode, since the periods
   do not enter hold. The top's worst setup path in shift mode is the
   reset's 2 ns bound, which counts from no clock, so it does not move
   flat.

3 Clock insertion and skew
==========================

3.1 Each level and the whole block
----------------------------------

Arrivals are taken at every register clock pin on the rising edge, as the
midpoint of the early and the late arrival with the SDC's derates, the
figure that the port budgets count from. Skew is the spread of those
arrivals, latest less earliest. On the sign-off set the level scopes give
sign-off's ``clock_arrival`` means and its ``clock_skew_ns`` (tile 177.91
and 18.57 ps, top 329.96 and 42.82 ps at SS). The figures of the sign-off
set are given in the following table, in ps.

=============================  ======  ===============  ===============  ===============
Sinks                          Count   SS mean/spread   TT mean/spread   FF mean/spread
=============================  ======  ===============  ===============  ===============
Tile alone, registers          3,472   177.91 / 18.57   130.22 / 14.60   102.98 / 12.74
Top, ``clk_core`` registers    3,460   329.96 / 42.82   250.27 / 29.74   205.62 / 22.94
Top, SRAM clock pins           12      280.63 / 5.09    211.56 / 4.56    173.11 / 4.55
Flat, tiles' registers         27,776  342.82 / 34.97   259.78 / 27.28   212.57 / 23.25
Flat, all ``clk_core`` regs    31,236  spread 52.21     spread 37.55     spread 29.11
``clk_fab`` registers          385     186.44 / 20.95   136.18 / 19.28   107.71 / 18.13
=============================  ======  ===============  ===============  ===============

The top's own registers and its SRAM pins arrive flat exactly as in the
top alone, since the tiles load the top's tree only through their clock
pins, which the views model. Flat, the skew of ``clk_core`` over all its
registers is 52.21 ps at SS, against 42.82 ps over the top's and 18.57 ps
over one tile's. The eight tiles are entered between 168.2 and 182.5 ps.
The SRAM clock pins arrive 49.3 ps before the top registers' mean at SS.

On the flow set the means lie within 2.8 ps of these, and the spreads
within 4.4 ps: tile alone 179.18 / 19.28 ps, top 327.26 / 47.21 ps, flat
tiles' registers 341.33 / 32.66 ps and all ``clk_core`` registers 54.68 ps
of spread at SS.

3.2 Tiles against the top
-------------------------

Each tile's registers are set against the top's own in the following table
(sign-off set, SS, in ps). The entry is the arrival at the tile's root clock
buffer (in the top alone, at the tile's pin). Flat, the insertion is
measured from the entry to the tile's registers; in the top alone it is the
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's
slew, and the register mean is the entry plus their average.

===========  =======  =============  =============  =============  =============
Tile         Entry    Register mean  Register mean  Insertion      Insertion
             (flat)   (view)         (flat)         early/late     early/late
                                                    (view)         (flat)
===========  =======  =============  =============  =============  =============
``u_tile0``  176.92   342.60         341.97         151.2 / 181.5  142.2 / 188.2
``u_tile1``  168.22   334.29         333.63         151.6 / 181.9  142.6 / 188.6
``u_tile2``  175.63   344.30         343.34         154.0 / 184.3  144.7 / 191.1
``u_tile3``  176.64   342.31         341.66         151.2 / 181.5  142.2 / 188.2
``u_tile4``  173.65   340.88         340.14         152.7 / 183.1  143.6 / 189.7
``u_tile5``  180.01   348.94         347.98         154.3 / 184.6  144.9 / 191.3
``u_tile6``  178.65   344.47         343.82         151.4 / 181.7  142.3 / 188.3
``u_tile7``  182.48   351.00         350.03         153.9 / 184.2  144.5 / 190.9
===========  =======  =============  =============  =============  =============

The views place each tile's register mean within 1.0 ps of the flat
figure. Their tables span 30.3 ps from least to most insertion, while each
flat tile spans 46.0 to 46.4 ps from its earliest early to its latest late
arrival, so the views understate the tile's internal spread by about 9 ps
at the early end and 7 ps at the late end. The top's tree takes the tiles
as sinks at the views' insertion, so it balances their mean.

The tiles' registers lie after the top's own by the amounts in the
following table, in ps.

=========  =========  ==========  ===========  ==========
Set        Scope      SS          TT           FF
=========  =========  ==========  ===========  ==========
sign-off   top alone  13.64       9.98         7.19
sign-off   flat       12.86       9.51         6.95
flow       top alone  13.90       10.39        7.65
flow       flat       14.08       10.47        7.74
=========  =========  ==========  ===========  ==========

3.3 Boundary registers
----------------------

The tile's port budgets assume that each top register that launches into a
tile's data inputs, or captures its data outputs, is clocked within 30 ps of
that tile's mean register arrival (Port budgets, section 2.4). Clock and scan
pins aside, each tile has 44 launching and 51 capturing registers. The
largest offset is given in the following table, in ps.

=========  =========  =========  =========  =========
Set        Scope      SS         TT         FF
=========  =========  =========  =========  =========
sign-off   top alone  37.30      26.30      19.25
sign-off   flat       36.65      25.93      19.09
flow       top alone  38.83      27.88      20.63
flow       flat       39.06      28.00      20.77
=========  =========  =========  =========  =========

The top does not hold the assumption at SS. Flat, a capturing register of
``u_tile6`` lies 36.65 ps before that tile's mean, and registers of
``u_tile5`` (capture, 31.79 ps) and ``u_tile0`` (launch, 31.34 ps) also lie
beyond 30 ps; every offset is early. The boundary paths still pass with
margin (flat at SS, top to tile 537.24 ps and tile to top 479.67 ps of
setup, 85.17 and 100.93 ps of hold), and that flat slack, not the 30 ps
assumption, is what judges the budgets.

4 Limits
========

1. One set of RC rules serves every corner on ASAP7, so SS and FF differ
   only in their cells.
2. The SRAM has a typical view only; its paths are estimates at every
   corner, derated 10%.
3. Crosstalk and on-chip variation beyond the SDC's flat derates are not
   modelled.
4. In OpenSTA the reference mean of the port budgets takes in the SRAM
   clock pins and, in the top alone, the tiles' view pins, which sign-off's
   session leaves out as macros. The top's mean is 329.52 ps in OpenSTA
   against sign-off's 329.96 ps at SS (205.35 against 205.62 ps at FF).
   The two top figures of section 2.1 that differ from sign-off's are input
   port paths, which count from that mean.
5. Recovery, removal, pulse width and the electrical limits are not
   reported; sign-off judges them at each level.
6. The clocks are measured in functional mode only; the trees and their
   gates are the same in shift mode.
