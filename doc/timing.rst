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
insertion and skew of each level and of the whole block. Every table and
figure below is from run 019 (run record 019, section 3), on the top's
layout with the clock tree trimmed on the routed layout. A figure of run 016
(top layout run 015) is named as such where it is given for comparison.

The flat timing passes in both modes at SS and FF: no setup or hold slack
is negative. The flat worst slack lies within 0.12 ps of the hierarchical
worst in every mode, corner and check. Functional setup is 0.12 ps lower
flat at SS, in a path inside ``u_tile4`` (section 2.3, item 1), and 0.05 ps
lower at FF, in an input port path (section 2.3, item 3). Hold in both
modes and setup in shift mode are equal flat and hierarchical.

1 Method
========

1.1 Inputs
----------

Both levels are timed as routed and signed off. The top is the layout of
run 019 (commit ``39609d4``), as sign-off run 4 of the top exported it on
2026-12-23 at 07:27 UTC. Sign-off run 5 of the top wrote the same netlist
and parasitics but for the SPEF files' date line, and passed. The tile is
unchanged since run 016: both its netlists, its router's SPEF and its three
timing views have the same SHA-256 as in run 016. The timing sessions read
the tile's sign-off files of tile sign-off run 4, and the clock sessions
those of run 5, which ran in between. The two sign-off netlists have one
hash. The two sign-off SPEF files differ in hash, and the tile alone gives
one mean clock arrival on both (177.91 ps at SS). The sessions ran from
07:39 to 08:18 UTC on 2026-12-23. Two sets of netlists and parasitics of
these layouts are timed in the same way, as the following table gives.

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
one run read one layout while a level is rebuilt or signed off again. The
flat netlist links 182,419 leaf instances, five more than in run 016, which
are the top's clock edits of run 019.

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
   Drivers whose net has no other pin carry no wire and are counted apart:
   759 on the sign-off set (688 unused adder carries in the tiles, 48
   unused SRAM data bits and 23 unread inputs of the top), and 736 on the
   flow set, whose top counts 23 fewer.
3. A register clock pin has no clock, or an endpoint is unconstrained.
4. Any setup or hold slack is negative.

The flat summary fails when a session's report is missing, failed or lacks
a section, or when a sign-off report is older than the netlist beside it.
The clock summary fails in the same cases, and when a boundary register
lies over 30 ps from its tile's mean register arrival (section 3.3).
Section 4 of run record 016 shows each case but the last failing once on a
bad input, and section 4 of run record 019 shows the last.

2 Slack
=======

2.1 Worst slack
---------------

The worst slack of each mode, corner and check is given in the following
table, in ps. The sign-off columns are sign-off's figures of each level
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_*``) from the reports of
sign-off runs 4, which runs 5 repeated, and the hierarchical worst is the
lower of the two. The flat columns are sessions of run 019.

=====  ======  =====  ========  ========  ============  ========  ==========
Mode   Corner  Check  Sign-off  Sign-off  Hierarchical  Flat      Flat, flow
                      tile      top       worst                   set
=====  ======  =====  ========  ========  ============  ========  ==========
func   SS      setup  35.95     118.50    35.95         35.83     29.36
func   SS      hold   21.87     15.48     15.48         15.48     14.99
func   FF      setup  417.89    257.12    257.12        257.07    253.63
func   FF      hold   6.92      4.18      4.18          4.18      4.73
shift  SS      setup  7,740.87  743.99    743.99        743.99    739.05
shift  SS      hold   21.87     15.48     15.48         15.48     14.99
shift  FF      setup  7,856.40  832.90    832.90        832.90    830.64
shift  FF      hold   6.92      4.18      4.18          4.18      4.73
=====  ======  =====  ========  ========  ============  ========  ==========

The level scopes on the sign-off set give sign-off's figures within
0.01 ps, but for the top's functional setup: 120.12 against 118.50 ps at SS
and 257.18 against 257.12 ps at FF (section 4, item 4). Flat, 64,868
endpoints are timed for setup and 64,493 for hold in functional mode, and
none fails.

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
inside a tile           35.95     35.83     417.89    417.88    21.87     21.86     6.92      6.92
inside the top          194.14    194.00    507.95    508.08    18.11     18.11     4.18      4.18
top to tile             524.97    526.86    701.21    701.92    100.07    100.33    41.01     41.11
tile to top             490.73    495.27    687.67    689.66    96.43     95.47     43.24     42.84
input port to top       120.12    119.65    257.18    257.07    15.48     15.48     4.83      4.83
top to output port      203.27    203.73    304.91    305.01    55.58     57.00     29.05     29.80
input port to tile      297.18    297.92    483.68    483.99    55.60     54.89     24.11     22.13
tile to output port     346.64    347.89    524.78    525.12    119.77    120.62    58.89     59.52
======================  ========  ========  ========  ========  ========  ========  ========  ========

Ports into and out of a tile are the top pins of the tiles' scan chains.

2.3 Differences and their causes
--------------------------------

1. Paths inside a tile. Flat and alone differ by at most 0.12 ps in every
   mode and corner, on both sets (0.02 ps in run 016). The tile's worst
   path (``u_format.active_pair`` to ``u_combiner.class_sum_cy``, the same
   alone and flat) is worst flat in ``u_tile4``. The top's tree up to the
   tile's root clock buffer is common to both ends, so its derated part is
   given back as reconvergence pessimism. The slew at the tile's entry,
   though, reaches the two branches below the root buffer under different
   derates. Since run 019 the pin of ``u_tile4`` hangs on the output of
   ``clkbuf_4_5__f_clk_core`` and is entered with 45.27 ps of slew at SS,
   against 23.35 ps from the tile SDC's driving cell alone. The stages below
   the tile's root buffer then take 0.20 ps more on the launch branch (late
   derate) and 0.08 ps more on the capture branch (early derate), and the
   slack falls from 35.95 to 35.83 ps.
2. Data paths between the top and the tiles. They differ from the views'
   figures by 0.71 to 4.54 ps for setup and by 0.10 to 0.96 ps for hold, in
   both directions, so the views model each tile's pin timing closely. The
   largest change is tile to top at SS setup (+4.54 ps), into the R11 clock
   gate of ``u_lane1``. The view gives the pin ``dec_vld`` one
   clock-to-output table (394.39 ps from the pin's clock); flat, the
   launching register ``stage_valid[7]`` inside ``u_tile1`` is timed with
   its own clock arrival, and its data reaches the gate 4.54 ps earlier.
3. Port paths. Port budgets count from the register nearest the mean clock
   arrival of ``clk_core``. Flat, the mean takes in the tiles' 27,776
   registers, which are clocked 1.09 ps (SS) and 0.69 ps (FF) before the
   top's own (section 3.2). The mean moves from 330.66 to 330.11 ps at SS
   and from 206.04 to 205.67 ps at FF, and the reference moves from a top
   register into a tile (``u_tile5`` at SS, ``u_tile2`` at FF). The input
   delays count from that register's late arrival, 355.61 ps in the top
   alone and 356.07 ps flat at SS (220.67 and 220.77 ps at FF). The setup
   slack of inputs therefore falls by 0.47 ps (SS) and 0.11 ps (FF), and
   that of outputs rises by 0.46 and 0.10 ps. Output hold counts from the
   reference's early arrival, 305.71 ps alone and 304.16 ps flat at SS
   (191.41 and 190.56 ps at FF), and rises by 1.42 and 0.75 ps. The worst
   setup at FF is the input path from ``tx_in[172]`` to stage A: 257.07 ps
   flat, against 257.18 ps for the top alone and sign-off's 257.12 ps. At
   SS the same path keeps 119.65 ps, above the tile's 35.83 ps. The scan
   port classes move by up to 1.98 ps (input port to tile, hold at FF),
   where the reference's move adds to the view's difference at the tile's
   pin. ``clk_fab`` has no tile register, so its budgets do not move, and
   the worst hold paths (``hwdata[1]`` to the AHB registers at SS, two
   neighbours on the scan chain of pass-through stage B at FF) are the
   same flat.

   In run 016 the tiles' registers came 12.86 ps after the top's own at SS,
   so the reference's late arrival moved 14.18 ps later flat and the same
   input path lost 14.2 ps (SS) and 6.4 ps (FF), 6.9 ps below the
   hierarchical worst at FF (run record 016, section 3). The clock trims of
   run 019 put the tiles' mean within 1.09 ps of the top's, so the
   reference now moves by less than 0.5 ps.
4. Extraction. The flow set times the same layouts with the router's
   extraction. Its tile has 6.49 ps less setup slack at SS (29.46 against
   35.95 ps alone), and its flat figure follows that tile (29.36 ps, again
   in ``u_tile4``). Its top's worst hold is 14.99 ps at SS and 4.73 ps at
   FF, both from ``hwdata[1]``, against 15.48 and 4.18 ps. Flat and alone
   agree on the flow set as they do on the sign-off set, with functional
   setup at FF 0.88 ps lower flat (253.63 against 254.51 ps) for the cause
   of item 3.
5. Shift mode. Hold is the same as in functional mode, since the periods
   do not enter hold. The worst setup in shift mode, at the top and flat,
   is the format snapshot's crossing from ``clk_fab`` to ``clk_core``
   (``alpha_x_word`` to ``snapshot_alpha_x``), held to a maximum delay of
   925.93 ps on its data path alone. No clock arrival enters it, so it does
   not move flat (743.99 ps at SS, 832.90 ps at FF).
6. Paths inside the top. They differ by at most 0.14 ps (194.14 against
   194.00 ps at SS setup), where run 016 showed none. The capture clock of
   that path passes ``clkbuf_4_2__f_clk_core``, which since run 019 also
   drives the pin of ``u_tile3``, and that buffer is 0.12 ps faster flat
   (section 3.1).

3 Clock insertion and skew
==========================

3.1 Each level and the whole block
----------------------------------

Arrivals are taken at every register clock pin on the rising edge, as the
midpoint of the early and the late arrival with the SDC's derates, the
figure that the port budgets count from. Skew is the spread of those
arrivals, latest less earliest. On the sign-off set the level scopes give
sign-off's ``clock_arrival`` means and, in sign-off runs 5, its
``clock_skew_ns`` (tile 177.91 and 18.57 ps, top 331.14 and 52.49 ps at SS).
The figures of the sign-off set are given in the following table, in ps.
The top's rows are the top alone.

=============================  ======  ===============  ===============  ===============
Sinks                          Count   SS mean/spread   TT mean/spread   FF mean/spread
=============================  ======  ===============  ===============  ===============
Tile alone, registers          3,472   177.91 / 18.57   130.22 / 14.60   102.98 / 12.74
Top, ``clk_core`` registers    3,460   331.14 / 52.49   251.12 / 39.04   206.33 / 31.94
Top, SRAM clock pins           12      281.73 / 5.08    212.35 / 4.56    173.81 / 4.55
Flat, tiles' registers         27,776  330.00 / 37.78   250.63 / 30.08   205.60 / 26.42
Flat, all ``clk_core`` regs    31,236  spread 52.49     spread 41.00     spread 35.67
``clk_fab`` registers          385     186.44 / 20.95   136.18 / 19.28   107.71 / 18.13
=============================  ======  ===============  ===============  ===============

The SRAM pins and the ``clk_fab`` registers arrive flat exactly as in the
top alone. The top's ``clk_core`` registers arrive up to 0.12 ps earlier
flat (mean 331.09 against 331.14 ps at SS, earliest 193.94 against
194.06 ps at FF), where run 016 showed no difference. The trims of run 019
hand four tiles' pins the input net of their leaf, so that ``u_tile0``,
``u_tile3``, ``u_tile6`` and ``u_tile4`` now hang on
``clkbuf_4_1__f_clk_core``, ``clkbuf_4_2__f_clk_core``,
``clkbuf_4_4__f_clk_core`` and ``clkbuf_4_5__f_clk_core``, which also
drive other branches of the top's tree. Flat, the tile's own entry wire
and root buffer load those nets in place of the view's pin.

Flat, the skew of ``clk_core`` over all its registers is 52.49 ps at SS,
the top's own spread, since the tiles' registers (308.49 to 346.27 ps) lie
inside the top's (307.50 to 359.99 ps). The latest top register is a
launching register of ``u_lane1`` that the trims delayed (section 3.3). In
run 016 the top's own spread was 42.82 ps and that of all registers
52.21 ps at SS (run record 016, section 3). The eight tiles are entered
between 143.57 ps (``u_tile4``) and 172.71 ps (``u_tile7``) at SS. The SRAM
clock pins arrive 49.41 ps before the top registers' mean at SS.

On the flow set the means lie within 2.73 ps of these, and the spreads
within 4.30 ps: tile alone 179.18 / 19.28 ps, top 328.44 / 52.56 ps, flat
tiles' registers 328.50 / 37.43 ps and all ``clk_core`` registers 52.56 ps
of spread at SS.

3.2 Tiles against the top
-------------------------

Each tile's registers are set against the top's own in the following table
(sign-off set, SS, in ps). The entry is the arrival at the tile's root clock
buffer, with its slew. Flat, the insertion is measured from the entry to
the tile's registers; in the top alone it is the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew, and
the register mean is the pin's arrival plus their average.

===========  =======  =======  =============  =============  ===============  ===============
Tile         Entry    Entry    Register mean  Register mean  Insertion        Insertion
             (flat)   slew     (view)         (flat)         early/late       early/late
                      (flat)                                 (view)           (flat)
===========  =======  =======  =============  =============  ===============  ===============
``u_tile0``  161.11   11.81    327.28         326.64         151.70 / 182.02  142.65 / 188.70
``u_tile1``  170.90   11.62    337.20         336.38         151.70 / 182.02  142.62 / 188.65
``u_tile2``  166.05   11.17    332.04         331.39         151.52 / 181.84  142.48 / 188.50
``u_tile3``  158.70   18.31    326.80         326.06         153.64 / 183.96  144.30 / 190.72
``u_tile4``  143.57   45.27    319.15         318.51         161.00 / 191.29  151.47 / 198.76
``u_tile5``  168.61   12.15    334.90         334.24         151.83 / 182.15  142.77 / 188.81
``u_tile6``  158.49   29.31    329.80         329.07         156.68 / 186.98  147.30 / 194.18
``u_tile7``  172.71   10.09    338.37         337.74         151.17 / 181.49  142.20 / 188.17
===========  =======  =======  =============  =============  ===============  ===============

The views place each tile's register mean within 0.82 ps of the flat
figure, always a little later. Their tables span 30.29 to 30.32 ps from
least to most insertion, while each flat tile spans 45.97 to 47.29 ps from
its earliest early to its latest late arrival, so the views understate the
tile's internal spread by 8.97 to 9.53 ps at the early end and 6.63 to
7.47 ps at the late end. The top's tree takes the tiles as sinks at the
views' insertion. The trims of run 019 then set each tile's leaf so that
the tile's mean lies at the middle of its boundary registers (sdm_top
floorplan, section 8). The bypassed pins of ``u_tile4`` and ``u_tile6``
see the largest slews, 45.27 and 29.31 ps.

The tiles' register mean less the top's is given in the following table,
in ps. A negative figure means that the tiles come first.

=========  =========  ==========  ===========  ==========
Set        Scope      SS          TT           FF
=========  =========  ==========  ===========  ==========
sign-off   top alone  -0.45       -0.11        -0.56
sign-off   flat       -1.09       -0.45        -0.69
flow       top alone  -0.16       0.31         -0.09
flow       flat       0.07        0.46         0.08
=========  =========  ==========  ===========  ==========

In run 016 the tiles came 6.95 to 14.08 ps after the top's own in every
row (run record 019, section 3).

3.3 Boundary registers
----------------------

The tile's port budgets assume that each top register that launches into a
tile's data inputs, or captures its data outputs, is clocked within 30 ps of
that tile's mean register arrival (Port budgets, section 2.4), and the
specification obliges the top to hold it (Rigaudon-SDM specification,
section 8). Clock and scan pins aside, each tile has 44 launching and 51
capturing registers. The largest offset in each set, scope and corner is
given in the following table, in ps, for run 016 and run 019.

=========  =========  =======  =======  =======  =======  =======  =======
Set        Scope      SS                TT                FF
---------  ---------  ----------------  ----------------  ----------------
\                     Run 016  Run 019  Run 016  Run 019  Run 016  Run 019
=========  =========  =======  =======  =======  =======  =======  =======
sign-off   top alone  37.30    22.79    26.30    18.91    19.25    16.85
sign-off   flat       36.65    23.61    25.93    19.43    19.09    17.12
flow       top alone  38.83    18.79    27.88    14.77    20.63    12.92
flow       flat       39.06    18.60    28.00    14.69    20.77    12.80
=========  =========  =======  =======  =======  =======  =======  =======

The top now holds the 30 ps obligation at every corner, in both sets and
both scopes, with at most 23.61 ps. The clock report's summary checks it
and fails on any offset beyond 30 ps. On run 016's reports it failed in the
four rows at SS (run record 019, section 4); on run 019's it reads
``PASS clock report``. In run 016 a capturing register of ``u_tile6`` lay
36.65 ps before that tile's mean flat at SS, and two more lay beyond 30 ps,
all early. In run 019 the offsets lie between -12.66 and +23.61 ps flat at
SS. The largest is late: ``u_lane1.u_feed.cfg_apply``, a launching register
of ``u_tile1`` that the trims delayed (run record 019, section 3). The
boundary paths pass flat at SS with 526.86 ps (top to tile) and 495.27 ps
(tile to top) of setup and 100.33 and 95.47 ps of hold (537.24, 479.67,
85.17 and 100.93 ps in run 016).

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
   session leaves out as macros. The top's mean is 330.66 ps in OpenSTA
   against sign-off's 331.14 ps at SS (206.04 against 206.33 ps at FF); in
   run 016 it was 329.52 against 329.96 ps at SS (run record 016,
   section 3). The two top figures of section 2.1 that differ from
   sign-off's are, in OpenSTA, the input path from ``tx_in[172]``, which
   counts from the register nearest that mean. The difference is 1.62 ps
   at SS, against 0.50 ps in run 016. Sign-off's reference register and
   its late arrival are not in the reports, so how much of the difference
   the mean explains is not measured.
5. Recovery, removal, pulse width and the electrical limits are not
   reported; sign-off judges them at each level.
6. The clocks are measured in functional mode only; the trees and their
   gates are the same in shift mode.


5 Speed grade 1.2 GHz
=====================

The speed grade's pair (``sdm_tile_sg12``, ``sdm_top_sg12``) is timed the
same way with ``constraints/sdm_tile_sg12.sdc`` and
``constraints/sdm_top_sg12.sdc`` (``clk_core`` 833.333 ps), by ``make
sg12-flat-timing`` and ``make sg12-clock-report`` into ``build/flat_sg12``.
The figures below are from the sessions on the layouts of tile run 2 (run
record 024) and top run 2 (run record 025), with the parasitics of
sign-off runs 1 of both levels.

5.1 Worst slack
---------------

=====  ======  =====  ========  ========  ============  ========  ==========
Mode   Corner  Check  Sign-off  Sign-off  Hierarchical  Flat      Flat, flow
                      tile      top       worst                   set
=====  ======  =====  ========  ========  ============  ========  ==========
func   SS      setup  27.16     44.97     27.16         27.16     17.43
func   SS      hold   22.53     19.51     19.51         19.51     21.89
func   FF      setup  371.23    172.02    172.02        176.84    176.61
func   FF      hold   7.13      6.23      6.23          2.03      4.98
shift  SS      setup  7,739.33  484.95    484.95        484.95    475.70
shift  SS      hold   22.53     19.51     19.51         19.51     21.89
shift  FF      setup  7,852.67  656.54    656.54        656.54    652.83
shift  FF      hold   7.13      6.23      6.23          2.03      4.98
=====  ======  =====  ========  ========  ============  ========  ==========

No slack is negative. The worst setup path is inside each tile, from
``class_sum_m`` to ``decision_index`` (T5), flat and alone. The worst
functional setup path of the top is ``tx_in[214]`` into pass-through stage
A: +44.97 ps at SS, against +27.52 ps of release 1.1's top retimed at
833.333 ps and +118.50 ps of release 1.1 at 925.926 ps (review row DR-10).

5.2 Flat hold
-------------

Flat hold at FF is 4.20 ps below the hierarchical worst, on the input path
``sym_vld`` to ``u_west.r1_valid``: +2.03 ps flat against +7.27 ps at the
top alone. The path is a port budget, which counts from the register
nearest the mean clock arrival. Flat, that mean takes in the tiles' 27,776
registers and lies at 233.77 ps at FF, against 238.60 ps at the top alone,
so the input's early arrival comes 4.83 ps sooner. Release 1.1's two means
differed by 0.37 ps (205.67 against 206.04 ps). Sign-off times each level
alone, as the requirements count a port budget from the level's own
registers; the flat figure shows how much of the 6.23 ps the block keeps
when the chip counts from the tiles' registers too.

5.3 Clocks
----------

The tiles' mean register arrival lies 5.00, 5.44 and 5.76 ps before the
top's at SS, TT and FF, flat on sign-off's parasitics. Boundary registers
lie within 20.23, 14.57 and 15.12 ps of their tile's mean at SS, TT and
FF (flat, sign-off's parasitics) and within 22.52 ps at SS on the flow's,
against the bound of 30 ps of review row R-3. The tile's own skew is
11.77 ps (release 1.1: 18.57 ps) and its insertion 180.47 ps (177.92 ps).

6 ECO 2
=======

ECO 2 (the specification, section 12) changes no clock net and no
``clk_core`` path; its paths are in ``clk_fab``. ``make eco2-flat-timing``
and ``make eco2-clock-report`` time the sg12 tiles with the ECO top, both
modes, SS and FF, as section 5 does for release 1.2 (working build at
commit ``06793f4``, on sign-off's parasitics of each level).

1. Worst slack, flat on sign-off's parasitics: setup +27.16 ps at SS (the
   tile's T5 class, as release 1.2), hold +2.60 ps at FF on ``sym_vld`` to
   ``u_west.r1_valid``, the path of section 5.2. The ECO top alone keeps
   +47.41 ps of setup and +6.23 ps of hold in sign-off.
2. The changed paths keep at least +256.4 ps of setup at SS and +84.3 ps of
   hold at FF (run record 027, section 3).
3. Clocks: the tiles' mean register arrival lies 5.12, 5.51 and 5.81 ps
   before the top's at SS, TT and FF, flat; boundary registers lie within
   20.23, 14.57 and 15.12 ps of their tile's mean, as in release 1.2.

7 Release 1.4
=============

Release 1.4 (the specification, section 13) lays the speed grade's top out
anew on the sg12 tiles' views. ``make r2-flat-timing`` and ``make
r2-clock-report`` time the sg12 tiles with the new top, both modes, SS and
FF, as section 5 does for release 1.2 (working build at commit
``dc88140``, on sign-off's parasitics of each level: tile sign-off run of
this build, top sign-off run 2).

1. Worst slack, flat on sign-off's parasitics: setup +27.16 ps at SS (the
   tile's own worst class, as release 1.2), hold +5.06 ps at FF, against
   +2.03 ps in release 1.2 and +2.60 ps in release 1.3. The new top alone
   has +54.15 ps of setup and +5.07 ps of hold in sign-off.
2. Port registers, sign-off ``clocks`` (run 2), largest offset from the
   mean of the ``clk_core`` registers against the bound of 41.67 ps:
   22.24 ps at SS, 14.98 ps at TT, 11.75 ps at FF (release 1.3: 23.10,
   17.30 and 14.62 ps). The mean lies at 362.1, 270.5 and 218.6 ps
   (release 1.3: 399.3, 296.8 and 239.0 ps): the new tree is 37 ps
   earlier at SS. ``clk_fab``'s port registers lie within 9.92, 6.96 and
   6.46 ps of their mean (bound 125 ps).
3. Input-port registers: stage A lay 8.0 ps before the mean at SS on
   average (18.8 ps at most), 2.7 ps at FF, and the west band's symbol
   registers 3.6 ps after it at SS, on the flow's extraction of attempt 2
   (run record 030, section 1). Earlier taps within the bound were tried and
   not kept (run record 030, section 2).
4. Clocks, flat on sign-off's parasitics: the tiles' mean register arrival
   lies 0.96, 1.63 and 2.07 ps before the top's at SS, TT and FF (release
   1.2: 5.00, 5.44 and 5.76 ps); boundary registers lie within 15.64, 15.23
   and 14.81 ps of their tile's mean, against the bound of 30 ps of review
   row R-3 (release 1.2: 20.23, 14.57 and 15.12 ps). The tree has 625 cells
   (release 1.3: 497), with 1.61 mW in its buffers and 2.16 mW in the clock
   nets they drive (run record 030); it was not sized from that power.

8 Crosstalk analysis
--------------------

Sign-off judges no crosstalk. The block therefore has its own crosstalk
analysis (the specification, section 14; the architecture of release 1.5),
with make targets in ``flow/xtalk.mk`` and scripts in ``scripts/xtalk``. It
is the project's check, not sign-off's, and it is seen to fail on bad
inputs (``make test-xtalk``, ``make test-xtalk-layouts``).

8.1 Method
~~~~~~~~~~

1. Extraction. Each routed level is extracted with its coupling
   capacitances in ``openroad`` (``extract.tcl``): the kit's
   ``rcx_patterns.rules``, each cut layer's resistance from the kit's
   ``setRC.tcl`` (V9, which that file leaves out, takes V8's 6.3 ohm), and
   the extractor's default options, as sign-off extracts. ``laypnr``'s own
   extraction differs from sign-off's by 18% on average and is not used.
2. Agreement (``agree.py``). Each net's total capacitance must equal
   sign-off's parasitics of the same level within 0.1% or 0.01 fF,
   whichever is larger. A net missing on either side, a stated total that
   is not the sum of its capacitances, a net whose resistors leave a pin
   apart, or a line that the reader does not understand fails the analysis.
3. Nets across the levels (review row DR-18). A top is merged with its
   tiles into one flat layout (``merge_def.py``): each tile instance's
   cells and routed wiring are moved to its place, and each of the 840
   nets that cross a tile's edge is joined with the tile's net on that pin.
   The merged layout is extracted as one, and the timer reads its SPEF
   with the hierarchical netlists (``annotation.tcl`` checks that every
   loaded driver is annotated). ``level_diff.py`` gives, for the nets that
   cross a tile's edge or run over or within 2 um of its outline, the
   difference from the per-level extraction.
4. Delay bound (review row DR-17, ``bound.tcl``, ``refine.py``). Two
   parasitics sets are written from the extraction: every coupling at
   twice its value (late) and at zero (early). The timer reads them as its
   maximum and minimum parasitics, so the launch clock and data of a setup
   check are late and its capture clock early, and the reverse for hold;
   common-path pessimism removal credits the shared clock path alone. The
   specification's uncertainties and the flow's derates come from the SDC
   unchanged. Tiles alone are timed in tile scope, tops flat with the eight
   tiles. Every mode (``func``, ``shift``) and corner (SS, FF) is timed for
   setup and hold; the criterion is slack at least 0 after refinement.
5. Refinement, from the unrefined bound's own timing (pass 0), applied
   once (pass 1). A coupling becomes a capacitance to ground (x1 in both
   sets) where its aggressor cannot switch with the victim:

   a. the mode's case analysis holds the aggressor at 0 or 1
      (``scan_en``, ``test_mode`` and the nets behind them);
   b. in ``func``, the aggressor carries scan data only: the scan input
      ports and the buffers and inverters behind them;
   c. within one clock, the aggressor's switching window does not overlap
      the victim's. A window runs from the earliest to the latest arrival
      after each clock edge, widened on both sides by the net's slowest
      transition, and repeats with the clock's period. Nets of different
      clocks always overlap (``clk_core`` and ``clk_fab`` are
      asynchronous), as do nets with no window and nets that no clock
      launches. Format nets keep their windows from timing: they are not
      held quiet.

   Pass 0's early arrivals are the earliest and its late arrivals the
   latest that any refinement can give, so windows only narrow after it,
   and an aggressor dropped by its window stays apart. Each dropped pair is
   listed with its reason (``pass1/MODE_CORNER/dropped.tsv.gz``).
6. Glitch (``glitch.py``, ``margin.py``): section 8.2.
7. Summary (``summary.py``) by level and net class. Net classes
   (``classes.py``): clock (from the timer's clock network), feeders,
   returns, LLR write, LLR read, pass-through, format, scan, reset, the
   tiles' own logic, and other, by the rules of the cell classification of
   run record 029.

On released layouts (releases 1.1, 1.3 and 1.4) the analysis is a report
(review row DR-19): it fails only when a step cannot run or the agreement
fails, and its misses are listed in the README's open items. On the new
layouts of release 1.5 it is a gate.

What the analysis leaves out:

1. Couplings under 0.1 fF. The extractor, with sign-off's settings, writes
   each coupling below 0.1 fF as a capacitance to ground. Between a top
   wire and a tile wire beneath it every coupling is below that, so the
   merged extraction of release 1.4 shows 0.001 pF of coupling across the
   levels and +1.425 pF (+5.10%) of ground capacitance on the 2,720 nets
   that border a tile, which the bound takes at x1. With a threshold of
   0.001 fF the coupling across the levels is 0.300 pF, 0.227 pF of it on
   the pass-through bus; the per-level totals then no longer agree with
   sign-off's (tile 18.298 pF against 18.073 pF), so the analysis keeps
   sign-off's setting.
2. Inductance, and the transistor-level waveform of a coupled transition:
   the delay bound is the capacitance bound above, not a simulation.
3. Timing windows from refined timing (a second pass) and logic
   correlation between aggressors: both could only drop more aggressors.

8.2 Glitch and the noise margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The margin comes from the kit's cells (``scripts/xtalk/margin.py``, table
``scripts/xtalk/margins.tsv``, committed with its generator). Source: the
transistor netlists ``$PDK_ROOT/asap7/netlist/asap7sc7p5t_28_L.cdl`` and
``_SL.cdl``, the BSIM-CMG models ``bsimcmg.osdi`` with ``7nm_SS.pm``,
``7nm_TT.pm`` and ``7nm_FF.pm``, at each corner's supply and temperature
(SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C) in ngspice. Method: each
input of each receiving cell is traced to its first stage; for every
combination of the other inputs the DC transfer of that stage is swept in
1 mV steps (or a ramp of 1 mV per 0.1 ns where the sweep does not finish);
NML = VIL and NMH = VDD - VIH at the outermost unity-gain points. A class's
margin is the lowest over its cells and pins. Clock pins take the same DC
margin, on the argument that a narrower glitch moves a stage less; no
transient check of a clock pin was run. Not analysed: ``DFFASRHQNx1``
(the simulator stops where its latch flips; its pins take the lowest margin
of all classes) and ``OA332x1``/``OA331x1`` (their smaller relatives of the
same structure stand for them).

======================  ===============  ===============  ===============
Receiver class          SS NML / NMH     TT NML / NMH     FF NML / NMH
                        (mV)             (mV)             (mV)
======================  ===============  ===============  ===============
register data input     211.9 / 244.5    236.6 / 274.8    248.5 / 285.7
scan input (SI)         209.6 / 260.6    236.1 / 293.7    250.6 / 310.9
scan enable (SE)        193.1 / 271.7    216.0 / 303.2    223.1 / 319.5
clock pin               226.8 / 275.2    256.1 / 312.3    281.0 / 338.7
clock-gate enable       206.0 / 282.9    229.9 / 321.2    241.0 / 350.4
reset receiver          208.8 / 234.3    232.8 / 270.6    244.1 / 290.5
combinational input     188.5 / 227.4    212.1 / 261.2    220.0 / 275.2
======================  ===============  ===============  ===============

The check (``scripts/xtalk/glitch.py``) takes every net with a receiver as
a victim held by its driver, low and high. The holding resistance is the
largest slope of the driver's Liberty output tables at the smallest input
slew (delay slope / ln 2 or transition slope / ln 9), plus the net's whole
wire resistance as a bound; a tie cell, which has no such table, takes the
largest resistance of the layout's drivers. Each aggressor that can switch
(not held by case analysis) gives Vp = VDD x R Cc / tr x (1 - exp(-tr /
(R Ctot))) for a ramp of its fastest edge (tr = slew / 0.8); aggressors
whose windows meet at one instant add, and clock domains add. The peak is
checked against the margin of every receiving pin's class at the corner.
Clock, reset, ``scan_en``, clock-gate enable and register data inputs are
all checked. Not modelled: a glitch passed on through the receiving gate,
and the victim's own window. The method is a bound: the switching tables
give more resistance than a held output has, and the ties' resistance is
the largest of the layout's.

8.3 Results
~~~~~~~~~~~

Run record 033 gives the analysis of releases 1.1, 1.3 and 1.4 (a report),
run record 034 the new tile's, and run record 035 the new top's attempts.
In short (after refinement):

1. Every released layout fails the bound: setup inside the tiles at func
   SS (release 1.4 flat -21.02 ps), hold at the tops (release 1.4 flat
   -62.92 ps at func SS), and the glitch check (release 1.4 flat: 4,444
   held levels over their margin at func SS).
2. ``sdm_tile_sg12_r3`` passes the bound in both modes at both corners
   (func SS setup +11.51 ps, func FF hold +4.87 ps) and fails the glitch
   check (96 held levels at func SS, worst ratio 1.253).
3. No layout of ``sdm_top_sg12_r3`` passes. With ``sdm_tile_sg12_r3`` in
   the merged layout, attempt 6 leaves the top with setup -20.55 ps and
   hold -5.55 ps at func SS and 4,149 held levels over their glitch margin;
   the tiles' paths pass.

