.. ---------------------------------------------------------------------------
.. 019_top_clock_boundary.rst : boundary registers clocked near their tile
.. ---------------------------------------------------------------------------

==============================================================
Run 019: top clock tree held to the tiles' boundary obligation
==============================================================

The specification obliges the top to clock every register that meets a tile
pin within 30 ps of that tile's mean register arrival, and the tile's port
budgets rest on it (Rigaudon-SDM specification, section 8). Run 016 found
the top of layout run 015 over that figure at SS: a capturing register of
``u_tile6`` lay 36.65 ps early flat on sign-off's parasitics, and two more
lay beyond 30 ps. Run 019 finds the cause, changes the top's clock tree on
the routed layout, makes the clock report fail beyond 30 ps, and repeats
the whole sign-off of both levels, the flat timing and the clock report.

1 Cause
=======

The clock report of run 016 and a timer session on its sign-off set
(``sdm_top`` alone at SS, each tile's view) showed two effects.

1. Every tile came late. The tiles' register mean lay 13.64 ps after the
   top's register mean at SS, so the offsets of the boundary registers
   reached from -37.30 to +15.53 ps, nearly all early. The tree builder
   balances a tile pin on estimated wires: its own report after the tree
   put the tiles' pins, with the view's latest insertion added, 5.7 ps
   before the registers' mean of late arrivals, and the same report after
   routing 16.5 ps after it. The tiles' pins hang six levels down the tree,
   on leaves with one load each, and their long leaf wires gained more
   delay in routing than the registers' shorter ones.
2. The early end of each tile's boundary registers is the lanes' ungated
   control registers (``r11_valid``, ``l1_valid``, ``cfg_we``,
   ``cfg_apply``, ``r2_valid``, ``reset_branch_far``). They sit on plain
   leaves of the tree, while the lanes' data registers sit behind clock
   gates and come 20 to 35 ps later.

The clock path of the worst register, from the same session, shows the
second effect. The tile's pin hangs on ``clkbuf_4_4__f``; the register sits
three leaf buffers further down the other half of the tree.

.. code-block:: text

   u_tile6/clk_core=178.0 <- BUFx12f_ASAP7_75t_L clkbuf_leaf_5_clk_core
   clkbuf_leaf_5_clk_core/A=157.2 <- BUFx12f_ASAP7_75t_L clkbuf_4_4__f_clk_core
   u_lane6.u_return.r11_valid$_SDFF_PP0_/CLK=307.2 <- BUFx8_ASAP7_75t_L clkbuf_leaf_36_clk_core
   u_lane6.u_return.l1_llr[7]$_DFF_P_/CLK=337.4 <- BUFx4_ASAP7_75t_L clkbuf_leaf_3__04718_
   u_lane6.u_return.u_l1_gate.u_icg/CLK=251.5 <- BUFx12f_ASAP7_75t_L clkbuf_leaf_18_clk_core

``u_tile6``'s mean lay at 344.47 ps, so ``r11_valid`` was 37.30 ps early and
the gated ``l1_llr`` registers 7 ps early. A second pass of the router's
own tree repair on the routed layout, judged by skew, was tried and undone
by the router itself: its round for ``clk_core`` cost 20.7 ps of hold and
left the skew over its bound.

2 Fix
=====

The detailed-route stage now measures, on the router's extraction at SS,
each tile's mean register arrival and its boundary registers, with the
clock report's definitions, and edits the tree before the timing repair
(``flow/sdm_top/clocks.tcl``, ``flow/sdm_top/drt.tcl``; the router's hook
``top_clock_edits.tcl`` routes and extracts each round).

1. Each tile's leaf buffer is trimmed, so that the tile's mean lies at the
   middle of its boundary registers: a larger size, tried in place, or a
   bypass that hands the pin the leaf's input net, whichever leaves the
   smaller offset. Trims stop within 4 ps or after three rounds.
2. A boundary register still more than 15 ps from its tile's mean takes its
   clock from a leaf within 30 um, of the same gating, whose registers lie
   nearer the mean. An early one that no leaf serves better gets a
   ``BUFx4`` of its own on its leaf.

The stage's log gave the following edits on this layout.

.. code-block:: text

   clocks: round 1 u_tile0 offset +18.71 ps, trim bypass
   clocks: round 1 u_tile1 offset +6.98 ps, trim keep
   clocks: round 1 u_tile2 offset +19.54 ps, trim size:BUFx12f_ASAP7_75t_L
   clocks: round 1 u_tile3 offset +15.69 ps, trim bypass
   clocks: round 1 u_tile4 offset +21.11 ps, trim bypass
   clocks: round 1 u_tile5 offset +19.92 ps, trim size:BUFx12f_ASAP7_75t_L
   clocks: round 1 u_tile6 offset +24.51 ps, trim bypass
   clocks: round 1 u_tile7 offset +14.81 ps, trim size:BUFx12f_ASAP7_75t_L
   clocks: u_tile0 u_lane0.u_feed.cfg_apply$_DFF_P_/CLK offset -15.82 ps, moved to clknet_leaf_72_clk_core at -9.56 ps
   clocks: u_tile1 u_lane1.u_feed.cfg_we$_DFF_P_/CLK offset -29.11 ps, moved to clknet_leaf_31_clk_core at -19.05 ps
   clocks: u_tile1 u_reset.reset_branch_far[1]$_DFF_P_/CLK offset -26.46 ps, moved to clknet_leaf_31_clk_core at -19.05 ps
   clocks: u_tile1 u_lane1.u_feed.cfg_apply$_DFF_P_/CLK offset -19.02 ps, delayed on clknet_leaf_31_clk_core
   clocks: u_tile1 u_lane1.u_return.r11_valid$_SDFF_PP0_/CLK offset -26.36 ps, delayed on clknet_leaf_81_clk_core
   clocks: u_tile1 u_lane1.u_return.l1_valid$_SDFF_PP0_/CLK offset -24.92 ps, delayed on clknet_leaf_34_clk_core
   clocks: u_tile5 u_lane5.u_return.r11_valid$_SDFF_PP0_/CLK offset -16.73 ps, delayed on clknet_leaf_59_clk_core
   clocks: u_tile6 u_lane6.u_return.r11_valid$_SDFF_PP0_/CLK offset -22.71 ps, delayed on clknet_leaf_36_clk_core

Four leaves were bypassed, three resized, three registers moved and five
delayed; the top gained five cells (17,280 to 17,285). These offsets are
the router's, against the middle of each tile's boundary registers; the
clock report below measures against the tile's mean. The clock report's
summary now fails when any boundary register lies over 30 ps from its
tile's mean, in either parasitics set and at any corner
(``scripts/clock_report.tcl``).

3 Results
=========

The layout was rebuilt at commit ``39609d4`` (flow files) and judged at
commit ``09b0865``: whole sign-off run 5 of the tile (SIGNOFF PASS, 28
checks) and of the top, then ``make flat-timing`` and ``make
clock-report`` on the same layout. The flat timing and the clock report
read the netlist and parasitics of top sign-off run 4 (commit ``39609d4``),
which equal run 5's but for the SPEF files' date line. Run 4 failed
``levels`` only because the tile's GDS had been rewritten since the tile's
own run, and ``record`` because the tiles' power was then not counted. The
GDS is now written without time stamps (commit ``09b0865``).

The largest offset of a boundary register from its tile's mean register
arrival is given below, in ps, before (run 016) and after.

=========  =========  =======  =======  =======  =======  =======  =======
Set        Scope      SS                TT                FF
---------  ---------  ----------------  ----------------  ----------------
\                     Before   After    Before   After    Before   After
=========  =========  =======  =======  =======  =======  =======  =======
sign-off   top alone  37.30    22.79    26.30    18.91    19.25    16.85
sign-off   flat       36.65    23.61    25.93    19.43    19.09    17.12
flow       top alone  38.83    18.79    27.88    14.77    20.63    12.92
flow       flat       39.06    18.60    28.00    14.69    20.77    12.80
=========  =========  =======  =======  =======  =======  =======  =======

The largest offset after the change, 23.61 ps flat at SS, is
``u_lane1.u_feed.cfg_apply``, one of the delayed registers, which the
router's extraction put 4.8 ps nearer. The tiles' register mean now lies
within 1.09 ps of the top's at every corner and set (before 6.95 to
14.08 ps after it).

The boundary paths and the levels' worst slacks, flat on sign-off's
parasitics in functional mode, are given below, in ps.

=====================  ===========  ==========  ===========  ==========
Figure                 Before       After       Before       After
                       SS           SS          FF           FF
=====================  ===========  ==========  ===========  ==========
Top to tile, setup     537.24       526.86      704.14       701.92
Tile to top, setup     479.67       495.27      679.59       689.66
Top to tile, hold      85.17        100.33      31.36        41.11
Tile to top, hold      100.93       95.47       44.69        42.84
Whole block, setup     35.96        35.83       249.82       257.07
Whole block, hold      15.48        15.48       4.18         4.18
=====================  ===========  ==========  ===========  ==========

Top sign-off run 5 passed with 30 checks: setup +118.5 ps at SS (before
+119.896 ps), hold +4.182 ps at FF as before, IR drop 1.073%, port-register
skew 23.6 ps at SS against its limit of 46.3 ps. Tile sign-off run 5
passed with 28 checks and the figures of run 3. The flat timing and the clock
report passed; the clock report's summary reads ``PASS clock report``.

4 Failure shown
===============

The clock report's summary was run on a copy of run 016's session reports
(``build/flat/bad/boundary_016``) and exited 1 with these lines.

.. code-block:: text

   FAIL flow flat SS: a boundary register lies 39.06 ps from its tile's mean, beyond 30.0 ps
   FAIL flow sdm_top SS: a boundary register lies 38.83 ps from its tile's mean, beyond 30.0 ps
   FAIL signoff flat SS: a boundary register lies 36.65 ps from its tile's mean, beyond 30.0 ps
   FAIL signoff sdm_top SS: a boundary register lies 37.30 ps from its tile's mean, beyond 30.0 ps
   FAIL clock report: 4 problem(s)

5 Unchecked
===========

1. The edits are chosen on the router's extraction at SS. TT and FF follow
   from the same tree and were measured afterwards, not steered.
2. The limit of 15 ps, the radius of 30 um and the trim tolerance of 4 ps
   were set once from the offsets above and not varied.
3. The clock report measures functional mode only; the trees are the same
   in shift mode.
