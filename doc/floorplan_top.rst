.. ---------------------------------------------------------------------------
.. floorplan_top.rst : sdm_top floorplan, power grid and clocks as built
.. ---------------------------------------------------------------------------

======================
sdm_top floorplan
======================

The top holds eight hardened ``sdm_tile`` instances in a 3 x 3 grid of tile
slots, the LLR buffer with its six ``fakeregfile_128x64`` SRAMs in the ninth
slot, and its own logic in bands along the die edges and in the channels
between the tiles. Its layout is built by the stages in ``flow/sdm_top``
(floorplan, power, pins, place, cts, grt, drt, finish). The figures below
are those of run 015, the layout built, from the synthesized netlist of
8,288 standard cells, unless another run is named. Timing figures of the
top count the tiles by their timing views and the SRAMs by their typical
view, so they are estimates in the sense of the Rigaudon-SDM requirements.

.. image:: images/sdm_top_final.png
   :width: 100%

The picture shows the routed top. M7 wires cross the tiles north to south,
most of them the pass-through bus; the LLR slot with its six SRAMs stands
in the middle row at the east.

1 Outline
=========

1.1 Derivation
--------------

The die is a 2:1 rectangle with the wide sides north and south, and the core
is the whole die. The floorplan stage sizes it from the tile abstract and
from the cell area of each band, in this order.

1. The tile outline is read from the tile's LEF: 106.92 x 53.46 um.
2. Channels between tiles take the plan's 10 um, rounded up to the steps on
   which tiles stand: 0.432 um in x (the least common multiple of the site
   width, 0.054 um, and the M5 pitch, 0.048 um, so that the tiles' M5 pins
   fall on the top's M5 tracks) and 0.54 um in y (two rows, so that row
   parity is kept). A tile column's start is rounded up to its step, so the
   channels between columns come out at 10.584 um.
3. Each band is as tall as its cells need at the placement density of 0.30,
   and never lower than the plan. The cell area of a band is that of its
   units (section 5), with each flop counted at its scan size. The north band
   holds 240.4 um², which needs 2.0 um over a 395 um width, so the plan's
   6 um governs; the south band holds 660.5 um², which needs 5.6 um, so the
   plan's 10 um governs. Both are rounded up to 0.54 um steps.
4. The height is the sum of the south band, three tile rows, two channels and
   the north band; the width is twice the height.
5. What the width leaves beside the three tile columns and two channels is
   split between the west and east bands in proportion to their cell areas
   (108.4 um² and 140.6 um²), each at least 10 um.

The outline that results is given in the following table
(``reports/floorplan_sizes.tcl``).

==============================  ====================
Item                            Value
==============================  ====================
Die (width x height)            395.280 x 197.640 um
Tile slot                       106.920 x 53.460 um
Channel between tile rows       10.260 um
Channel between tile columns    10.584 um
North band                      6.480 um
South band                      10.260 um
West band                       23.328 um
East band                       30.024 um
==============================  ====================

The 2:1 outline fixes the side bands: with tiles of 2:1 themselves, the west
and east bands together are twice the north and south bands plus four
channel heights, less two channel widths, whatever the tile size. They are
therefore wide and sparsely used.

1.2 Tile slots
--------------

Lanes take the slots in reading order from the north-west corner, so that
the west edge carries the lanes' symbol and decision pins from lane 0 in the
north to lane 7 in the south. The LLR buffer takes slot (2, 1), beside the
east band and the LLR pins, as the plan fixes. All tiles stand in R0.

The slots, with column 0 west and row 0 south, are listed below.

=========  ============  ============  ============
Row        Column 0      Column 1      Column 2
=========  ============  ============  ============
2 (north)  ``u_tile0``   ``u_tile1``   ``u_tile2``
1          ``u_tile3``   ``u_tile4``   LLR buffer
0 (south)  ``u_tile5``   ``u_tile6``   ``u_tile7``
=========  ============  ============  ============

A tile's inputs lie on its north edge and its outputs on its south edge. The
lanes of row 2 take their inputs from the north band and return into the
channel below; those of row 0 return into the south band. Row 2 and row 1
lanes reach the LLR slot along the channel above and below it; the three
lanes of row 0 climb to it through the channel between columns 1 and 2 or
the east band.

2 Bands and channels
====================

The utilization of each band and channel is cell area over the rows that it
holds, taps included, fill excluded (``reports/*_corners.rpt``). The
following table gives it after placement and after the final stage.

===============================  ==============  ==============
Band or channel                  Placed          Final
===============================  ==============  ==============
North band                       16.9%           24.2%
South band                       22.0%           25.0%
West band                        3.9%            5.0%
East band                        4.0%            4.4%
Channel between rows 0 and 1     6.0%            7.5%
Channel between rows 1 and 2     5.6%            6.7%
Channel between columns 0 and 1  2.5%            2.5%
Channel between columns 1 and 2  2.3%            2.4%
LLR slot                         12.7%           14.6%
===============================  ==============  ==============

The growth from placed to final is the clock tree, repair buffers and the
hold cells (1,865 of them at the final stage, section 10).

3 LLR slot and SRAMs
====================

The six SRAMs stand in one row on the slot's south edge, in index order from
west to east, each R0 with a gap of 9.46 um to its west. An SRAM's 211 pins
lie on its west edge on M4, so each faces the gap where its write and read
registers stand. The row above the SRAMs is 18.24 um tall, over the 14 um
below which a row beside a macro gets no taps.

The SRAMs are placed on these grids.

1. In y on a multiple of 2.16 um, the least common multiple of the row
   height (0.27 um) and the M4 pitch (0.048 um), so that every pin lies on
   an M4 track.
2. In x on 0.024 um plus a multiple of 0.048 um, so that an M5 track passes
   half a pin west of the SRAM's edge. The pins are 0.024 um squares that
   stand 0.024 um from the SRAM's own M4 supply rails, which are wide metal
   with a 0.072 um spacing. With an M5 track over the pin centre the router
   reached most pins with a via whose M4 pad passes the pin eastwards, and
   left 1,934 violations (run 013, first trial). With the track half a pin
   west, the pad ends inside the pin.
3. A placement blockage keeps cells 3.24 um off each SRAM's west edge (the
   1.08 um row halo included), so that the pins' own wires have the first
   tracks.

Each SRAM port has its own clock gate in the RTL. The gate is swapped from
``ICGx1`` to ``ICGx4`` of the same function and fixed on the row of the
SRAM's clock pins, west of the blockage: the pin's 25 fF gave ``ICGx1``
149 ps of delay and 308 ps of slew (run 012). Where the gate takes its
clock from the tree is set after the tree is built (section 8).

4 Pins
======

North and south pins are on M7, the top layer, whose tracks run north to
south. West and east pins are on M6, the highest layer in M1 to M7 whose
tracks run east to west. Pins stand on every other track, clear of the
supply straps of their layer by 0.36 um, and 4 um from the die corners.
The following table gives the pins of each edge and their order.

=======  =====  ==========================================================
Edge     Pins   Order
=======  =====  ==========================================================
North    448    ``tx_in[0]`` to ``tx_in[447]``, west to east, spread evenly
South    619    ``tx_out[i]`` under ``tx_in[i]``; ``clk_core`` at the centre;
                ``clk_fab``, ``rst_n`` and the AHB-Lite inputs west of it,
                ``scan_en``, ``test_mode``, the AHB-Lite outputs and
                ``scan_in``/``scan_out[39:32]`` east of it, three slots
                apart; each tile's ``scan_in``/``scan_out`` under the west
                and east ends of its column
West     251    by tile row, north to south; in each row the lanes west to
                east, symbols at the channel above the row and decisions at
                the channel below, most significant bit north;
                ``sym_vld``, ``sym_sof`` and ``dec_vld`` at the middle
                (see below)
East     338    ``llr_sof``, ``llr_vld``, then ``llr_out[0]`` to
                ``llr_out[335]`` south to north, centred on the LLR slot
=======  =====  ==========================================================

Each run of pins takes the free slots nearest its centre, in the order of
the script. Row 1's decisions are placed before row 0's symbols in the same
channel, so the run of row 0's symbols stands on both sides of it:
``sym_in[120:127]`` below ``dec_out[21:34]`` and ``sym_in[128:143]`` above,
and ``sym_in[95]`` above the decisions of row 2 in the channel between rows
1 and 2. The Rigaudon-SDM interface, section 1.2, states this order. The
floorplan check holds the west pins to their edge and layer, not to their
order.

Every port that switches meets a buffer or an inverter before any logic.
The place stage queries the port nets once the chains are stitched: an
input passes where all its loads are buffers, inverters, hold cells or
registers, and an output where a buffer or an inverter drives it. Clock
ports, unread inputs and tied outputs are left out. Each port that fails
gets a ``BUFx2`` before the repair sizes and places it, and the buffers are
then held against removal. Run 015 gave 109 of them
(``reports/place_port_buffers.rpt``): AHB-Lite, strobe and test inputs that
reach logic, the scan ports of the tiles, the top's scan outputs and four
``hrdata`` bits. The pass-through and symbol ports meet their own registers.

5 Placement regions
===================

Each unit's cells are held in its region during global placement. The
regions are found from the instance map of the top RTL. A flat netlist keeps
a unit in the names of its registers and clock gates only, so the logic
between them joins the unit to which most of its pins connect, pass by pass
(six passes; nets of more than 32 pins are not counted).

The regions and their units are listed below.

========================  ===================================================
Region                    Units
========================  ===================================================
North band, less a strip  ``u_tx_stage_a`` and the cells between stage A and
                          the wire to stage B
South band, less a strip  ``u_tx_stage_b``, ``u_format``, ``u_broadcast``,
                          the reset synchronisers, far reset branch 9
West band                 ``u_west``, far reset branch 8
East band                 ``u_llr_out``, far reset branch 10
LLR slot                  ``u_llr_buffer``
Strip above tile i        ``u_lane<i>.u_feed``, far reset branch i
Strip below tile i        ``u_lane<i>.u_return``
========================  ===================================================

The strips are 2.16 um tall, along the tile's edge. The channels between
columns and the middle of the channels between rows belong to no region.

The placer keeps all other cells out of a region, whatever its type, so the
regions are removed once global placement has put every unit in its region
(100% of each region's cells inside, ``reports/place_regions.rpt``); repair
buffers, hold cells and the clock tree then stand beside the cells that they
serve. Before this, with registers alone in the regions, the regions' logic
and buffers were pushed into the mouths of the channels between columns, and
a fresh global route found 503% of the routable demand there (run 011).

6 Pass-through bus
==================

Bit i enters at ``tx_in[i]`` and leaves at ``tx_out[i]`` at the same x, so
its wire from stage A to stage B runs straight down over the tiles. The tiles
block M1 to M6, which leaves M7.

1. M7 has 6,176 tracks over the die. The 73 supply straps (0.544 um wide,
   a pair each 10.8 um, section 7) take about 11 tracks each with their
   0.072 um spacing, some 800 in all, which leaves about 5,370. The bus
   takes 448 of them.
2. The wires between the stages are held unbuffered (``set_dont_touch``), so
   that no cell can land in a channel. Their drivers, the inverters behind
   stage A's QN, are sized by the repair and stand with stage A.
3. The router holds the wires to M7 (``tools/pnr/top_grt.tcl``); the way
   into a pin may leave it.

``scripts/check_pass_through.tcl`` holds the routed top to this. In run 015
every stage A register stands in the north band, every stage B register in
the south band, the 830 cells between stage A and the wires (448 drivers
and 382 repair buffers on stage A's outputs) stand in the north band, no
cell of the bus stands in a channel between tile rows, and each of the 448
wires runs at least 98.6% of its length on M7.

7 Power grid
============

7.1 Grid
--------

The grid is built on ``VDD`` and ``VSS`` by the power stage. Its layers are
listed in the following table.

=======  ===============  ==========  ==========  ============================
Layer    Shape            Width       Pitch       Where
=======  ===============  ==========  ==========  ============================
M1, M2   rails            0.018 um    0.54 um     along the rows
M5       straps           0.120 um    5.4 um      bands, channels, LLR slot
M6       straps           0.288 um    5.4 um      bands, channels, LLR slot
M7       straps, pins     0.544 um    10.8 um     over the whole die
M5       SRAM straps      0.120 um    2.16 um     over each SRAM
=======  ===============  ==========  ==========  ============================

The M7 straps cross each tile's ten M6 supply pins, and each crossing gets a
via array of 4 x 7 cuts on a 0.078 um cut pitch: the 32 nm cut plus the 45
nm V6 spacing of the kit's deck, which pdngen's default arrays (34 nm apart)
break. Each tile thus takes 100 arrays on each supply net (2,800 cuts on
``VDD`` and 2,720 on ``VSS`` at ``u_tile4``). The
SRAMs' M4 supply pins are crossed by M5 straps of their own grid, which
reaches the cell grid's M6 and M7 straps through M5-M6 vias.

7.2 Static drop
---------------

The drop limit of the top's grid is 2.4% of the supply, down to the tiles'
M6 pins; the tile takes the other 0.6% from there. The M7 pitch is set by the
bus (section 6) first, and then checked for drop. Through the tile's 2,800
V6 cuts a tile's 20.6 mA (14.43 mW at 0.70 V, the tile's own sign-off power)
drops about 0.06 mV, at the kit's 8.2 ohm a cut. The drop of the whole top
was estimated with the router's static analysis on the final layout, at the
typical corner, with the tiles at 14.43 mW each, the SRAMs at 3 mW each and
the top's own cells at their default activity (37.8 mW), 148 mW in all,
fed at the top's M7 straps as sign-off feeds a block at its pins. The
estimate (run 013) is 0.71% on ``VDD`` and 0.52% on ``VSS``. It is no sign-off figure;
sign-off's ``ir`` check gives the top's drop at TT, and ``make ir-ss`` at SS
(README, section Status; run record 037).

8 Clocks
========

``clk_core`` enters at the middle of the south edge and ``clk_fab`` beside
it; the fabric domain's registers stand in the south band. The trees are
built balanced, without skew spent on timing, from ``BUFx4``, ``BUFx8`` and
``BUFx12f`` with a 30 ps skew bound, and then evened out by skew alone.

1. The trunk of each tree is built of ``BUFx12f``. Left to pick, the tree
   builder drove long trunk wires with ``BUFx4`` cells on run 015's
   placement and reached the tiles' clock pins 130 ps later than run 014
   (run 015).
2. The tiles are sinks with the insertion that their timing view gives
   (``max_clock_tree_path``, 179 to 225 ps at SS over the pin's slew), so the
   top's registers are balanced against the tiles' registers.
3. The SRAMs' clock pins are taken off their gates while the tree is built,
   so that the gates, standing beside the SRAMs, are balanced as register
   sinks; the pins are then joined again. The tree builder would otherwise
   give the SRAMs a macro tree of their own.
4. Each SRAM gate then takes its clock one tree level higher at a time, from
   the input of the buffer that drove it, until its SRAM pin is clocked at
   least 50 ps before the registers' mean: the SRAM's view asks 50 ps of
   hold at its inputs, whose registers are clocked near the mean, and its
   inputs had over 300 ps of setup slack. A buffer left without loads is
   removed. In run 015 each of the twelve gates went up three levels.
5. Port budgets count from the mean clock arrival, so the constraints are
   read again once the tree stands.
6. The specification obliges the top to clock every register that meets a
   tile pin within 30 ps of that tile's mean register arrival. The tree
   builder balances the tiles on estimated wires, and after routing the
   tiles' mean came 13.6 ps after the top's register mean at SS, with
   boundary registers up to 37.3 ps early (run 016). The detailed-route
   stage therefore measures, on extracted wires at SS, each tile's mean
   (its pin's arrival plus the middle of the view's earliest and latest
   insertion at the pin's slew) against the middle of its boundary
   registers, and trims the tile's leaf buffer: a larger size, or a bypass
   that hands the pin the leaf's input net, whichever leaves the smaller
   offset. Trims stop within 4 ps or after three rounds.
7. A boundary register still more than 15 ps from its tile's mean then
   takes its clock from a leaf within 30 um, of the same gating, whose
   registers lie nearer that mean. An early one that no such leaf serves
   gets a ``BUFx4`` of its own on its leaf, 25 to 30 ps of delay at SS.
   These are the lanes' ungated control registers (valid bits,
   configuration strobes, reset branches); the lanes' data registers sit
   behind clock gates and come 20 to 35 ps later. Each round is routed and
   extracted before the next is measured, and the stage's log lists every
   trim and move.

``flow/sdm_top/clocks.tcl`` measures the arrival at each sink, rising edge,
the latest at any corner, with a tile's insertion added at the slew that
reaches its pin. Run 019 gave the following on extracted wires
(``reports/finish_clock_arrivals.rpt``).

=============================  =======  ========  ========  ========  ========
Sinks                          Count    Least     Mean      Most      Spread
=============================  =======  ========  ========  ========  ========
``clk_core`` registers         3,460    325.4 ps  354.1 ps  381.3 ps  55.8 ps
``clk_core`` port registers    1,497    325.4 ps  348.3 ps  372.3 ps  46.8 ps
Tiles, latest insertion added  8        344.5 ps  355.6 ps  364.6 ps  20.1 ps
SRAM clock pins                12       300.1 ps  302.6 ps  306.2 ps  6.2 ps
``clk_fab`` registers          385      188.4 ps  199.6 ps  209.9 ps  21.5 ps
=============================  =======  ========  ========  ========  ========

The port registers of ``clk_core`` lie within 28.7 ps of the registers' mean
arrival, and those of ``clk_fab`` within 11.3 ps; sign-off's own reading is
23.6 ps at SS against its limit of 46.3 ps. The tiles' pins with the view's
latest insertion lie 1.5 ps after the registers' mean (16.5 ps in run 015);
counted at the tiles' mean insertion, as the boundary obligation counts,
the tiles' registers lie within 1.1 ps of the top's own at every corner
(Rigaudon-SDM timing across the levels). The SRAMs are clocked 51.5 ps
before the registers' mean.

9 Scan
======

The top's 3,841 flops are swapped to scan flops in the floorplan stage,
before the units are grouped, the reset synchronisers' four flops excepted.
They are stitched after global placement by clock domain: the ``clk_core``
flops are split by x into seven strips of equal count on
``scan_in/scan_out[38:32]``, and the ``clk_fab`` flops form one chain on bit
39. Within a strip the chain runs clock gate by clock gate: the flops behind
one gate in a snake through 12 um bands from north to south, and the gates
in the snake order of their middle flop. A link between flops behind
different gates crosses branches of the tree, whose skew asks for hold
cells; in run 014, stitched by location alone, 871 of the 885 scan inputs
with hold cells closed such a link. No chain ends on a synchroniser's first
stage. The chains, traced in the database, are listed below
(``scan_chains.txt``).

==========  ==============  ========  =========
Clock       Scan bits       Flops     Inversion
==========  ==============  ========  =========
clk_core    32 to 38        494 each  even
clk_fab     39              383       odd
==========  ==============  ========  =========

The tiles' own chains run from ``scan_in[4i+3:4i]`` to ``scan_out[4i+3:4i]``
through tile i, with no top flop between.

10 Results
==========

Run 015's figures at each stage are given below (SS with 5% derates and
28 ps of setup uncertainty; hold at SS and FF, 8 ps).

=============  ==========  ======  =================  ========
Stage          WNS at SS   TNS     Worst hold         Cells
=============  ==========  ======  =================  ========
Placed         +275.8 ps   0       before the tree    11,047
Clock tree     +120.7 ps   0       +5.2 ps            13,086
Global route   +113.7 ps   0       +5.1 ps            17,249
Final          +116.6 ps   0       +5.0 ps (FF)       17,280
=============  ==========  ======  =================  ========

The final figures are on wires extracted with the kit's rules and read into
both corners. Sign-off's timing of the same layout gives +119.9 ps of setup
slack at SS and +4.2 ps of hold slack at FF in both modes. The global route
put five gcell edges one track into the router's 15% reserve, and the router
judged the placement routable (the tightest place at 108% of what it fills
with ease); detailed routing left no violation, and the fresh check of the
routed layout found none. SLVT cells are 4.0% of the top's cells, and the
cell area is 2,668.9 um².

Of the final 17,280 cells, 3,845 are flops, 124 clock gates, 4,743 the
netlist's own logic, 476 the clock tree, 109 port buffers, 6,118 repair
buffers and 1,865 hold cells. The hold cells stand behind input ports
(1,472), before output ports (253), scan inputs (67), other register and
gate inputs (54) and SRAM inputs (19). Every input port register needs one
or two of them: the port budgets count from the mean clock arrival with the
early derate on the reference clock and the late one on the capture clock,
which at ``tx_in[263]`` asks the data to arrive 43.7 ps after the reference
clock at FF. Run 014 had 6,126 hold cells; run 015's record gives the causes
and the fixes.

11 Checks
=========

The checks of the floorplan and the bus are scripts of their own, each with
a make target.

1. ``make sdm_top-check-channels`` (``scripts/check_channels.tcl``) holds the
   placed top to a 2:1 die with the wide sides north and south, every
   channel between tile rows and columns at most 12 um (at its narrowest and
   widest point), and every port on its edge. It passed 11 of 11 items on
   run 015. On a copy with ``u_tile1`` moved 4 um east and ``clk_core`` on
   the west edge it failed both items (run 010).
2. ``make sdm_top-check-pass-through`` (``scripts/check_pass_through.tcl``)
   holds the routed top to section 6. It passed 7 of 7 on run 015. It
   failed on run 013's layout with the M7 share raised to 99.9%, and on the
   unrouted clock-tree checkpoint (run 013).
3. ``make sdm_top-check-floorplan`` (the shared ``scripts/check_floorplan.tcl``
   with ``flow/sdm_top/targets.tcl``) passed 17 items on run 015's
   placement: outline, macros and their orientation, pins by edge and layer
   (north and south on M7, west and east on M6; ``tx_in``, ``tx_out`` and
   the LLR pins in order, the others in any order), pins clear of straps,
   every port listed, the clock pin at the south centre, supply pins,
   routing layers and the scan chains against the chain file. The
   utilization item is not judged, since the specification sets none for
   the top. On a copy with ``hsel`` on the west edge and two ``tx_out`` pins
   swapped it failed ``pins_south`` and ``pins_clear`` (run 015).
4. ``make sdm_top-check-scan`` shifts 512 bits through each of the top's
   eight chains in the routed netlist at the shift period of 10 ns, with the
   kit's cell models, tiles as port-only stand-ins and the SRAMs' project
   model, and compares ``scan_out`` with each chain's length and parity from
   ``final/scan_chains.txt``. It passed 8 of 8 on run 015, and failed chain
   35 on a copy with one scan input tied low (run 015).
5. The early sign-off run on run 013's placed DEF passed its lock, placement
   (taps), constrained, exceptions and sdc checks.


11 Spare cells of the speed grade
=================================

``sdm_top_sg12`` carries 180 spare gates for later metal-only ECOs, 1.02%
of its 17,609 cells at the finish stage (the specification, section 11.4).
The script ``flow/sdm_top_sg12/spares.tcl``, sourced by the place
stage after the first global placement, writes the plan
(``reports/spares_plan.txt``) and the cells; the finish stage lists them
with their sites in ``reports/spares.txt``, which the hand-off folder
carries.

1. Each group holds ten gates: two ``NAND2x1``, two ``NOR2x1``, two
   ``INVx2``, one ``AO22x1``, one ``OA22x2``, one ``BUFx2`` and one
   ``XOR2x1``, all LVT. Their inputs are tied low by two ``TIELOx1`` cells a
   group, and their outputs are left open.
2. No spare flop is placed: a ``set_dont_touch`` flop stops the tree
   builder, and every top flop lies on a scan chain. A metal-only ECO that
   needs a register takes it from the logic.
3. Each group is placed at the middle of its unit's cells inside a box of
   12.096 x 4.320 um, which lies in the band or channel beside that unit.
   The spares are marked ``set_dont_touch`` and fixed once legalized, so
   repair, the tree and fill keep them; the finish stage stops if one has
   lost the mark.
4. ``make sdm_top_sg12-check-spares`` (``scripts/check_spares.tcl``) holds
   the count to 0.8% to 1.5% of the top's cells, every planned spare present
   with its master, every input tied, every output open, each spare inside
   its group's box and each box inside its band or channel. Its failing
   cases (``tests/run_spares_check.sh``) are a DEF with one spare removed,
   one moved 20 um and one with an output joined to the tie net.

The groups are listed below, from the plan of the routed layout of
run 025 (boxes in um, lower left and upper right). The picture
``doc/images/sdm_top_sg12_final.png`` marks each group by name; in
``doc/images/sdm_top_sg12_spares_ahb0.png``, an 18 x 8 um view at the south
band, the cells of group ``ahb_0`` are highlighted.

.. list-table:: Spare-cell groups
   :header-rows: 1

   * - Group
     - Beside
     - Region
     - Box
   * - ``ahb_0``
     - ``u_format.u_ahb_regs``
     - south
     - (132.624, 1.080) to (144.720, 5.400)
   * - ``ahb_1``
     - ``u_format.u_ahb_regs``
     - south
     - (229.392, 1.080) to (241.488, 5.400)
   * - ``format_sync``
     - ``u_format.u_format_sync``
     - south
     - (189.216, 1.890) to (201.312, 6.210)
   * - ``broadcast_0``
     - ``u_broadcast``
     - south
     - (158.976, 4.050) to (171.072, 8.370)
   * - ``broadcast_1``
     - ``u_broadcast``
     - south
     - (282.960, 3.510) to (295.056, 7.830)
   * - ``west_0``
     - ``u_west``
     - west
     - (3.024, 109.350) to (15.120, 113.670)
   * - ``west_1``
     - ``u_west``
     - west
     - (9.936, 113.400) to (22.032, 117.720)
   * - ``feed_0``
     - ``u_lane0.u_feed``
     - above tile0
     - (61.776, 192.240) to (73.872, 196.560)
   * - ``feed_1``
     - ``u_lane1.u_feed``
     - above tile1
     - (165.456, 192.240) to (177.552, 196.560)
   * - ``feed_2``
     - ``u_lane2.u_feed``
     - above tile2
     - (281.664, 192.240) to (293.760, 196.560)
   * - ``feed_3``
     - ``u_lane3.u_feed``
     - above tile3
     - (59.184, 128.520) to (71.280, 132.840)
   * - ``feed_4``
     - ``u_lane4.u_feed``
     - above tile4
     - (165.024, 128.520) to (177.120, 132.840)
   * - ``feed_5``
     - ``u_lane5.u_feed``
     - above tile5
     - (58.752, 64.800) to (70.848, 69.120)
   * - ``feed_6``
     - ``u_lane6.u_feed``
     - above tile6
     - (166.320, 64.800) to (178.416, 69.120)
   * - ``feed_7``
     - ``u_lane7.u_feed``
     - above tile7
     - (280.800, 64.800) to (292.896, 69.120)
   * - ``llr_0``
     - ``u_llr_buffer``
     - llr top
     - (277.776, 110.430) to (289.872, 114.750)
   * - ``llr_1``
     - ``u_llr_buffer``
     - llr top
     - (337.392, 110.430) to (349.488, 114.750)
   * - ``llr_out``
     - ``u_llr_out``
     - east
     - (381.888, 97.200) to (393.984, 101.520)

12 Spare cells used by ECO 2
============================

ECO 2 (the specification, section 12) wires 15 of the 180 spare gates of
``sdm_top_sg12`` into the AHB-Lite slave; their places, masters and fill
are release 1.2's (sign-off ``frozen``: ``cells_moved`` and
``cells_resized`` 0). The patch is ``flow/sdm_top_sg12_eco2/patch.txt``;
run record 027 gives the plan and the result.

1. ``ahb_0``, 6 of 10: ``NAND2x1`` ``_0`` and ``_1``, ``NOR2x1`` ``_2``
   and ``_3``, ``INVx2`` ``_4``, ``OA22x2`` ``_7``. They decode a word
   write to ID in the address phase. Free: ``INVx2`` ``_5``, ``AO22x1``
   ``_6``, ``BUFx2`` ``_8``, ``XOR2x1`` ``_9``.
2. ``format_sync``, 1 of 10: ``BUFx2`` ``_8``, the repeater of the
   ID-write term half way between ``ahb_0`` and ``ahb_1``.
3. ``ahb_1``, 8 of 10: ``NAND2x1`` ``_0`` and ``_1``, ``NOR2x1`` ``_2``
   and ``_3``, ``INVx2`` ``_4`` and ``_5``, ``AO22x1`` ``_6``, ``OA22x2``
   ``_7``. They change the D of ``hreadyout``, ``hresp`` and
   ``data_phase_valid`` and the last gates of ``hrdata[1:0]``. Free:
   ``BUFx2`` ``_8`` and ``XOR2x1`` ``_9``; the ``XOR2x1``'s output has no
   pin access, since neighbours' wires cross it.
4. Every other group is unused. After ECO 2, 165 spare gates are free
   (``build/sdm_top_sg12_eco2/reports/spares.txt``, carried in the hand-off
   folder as ``sdm_top_spares.txt``).

``doc/images/sdm_top_sg12_eco2_region.png`` shows the south band from x
128 to 246 um with the used spares and the ECO's 33 nets highlighted and
every other wire hidden; ``doc/images/sdm_top_sg12_eco2_ahb_0.png`` is a
close view of group ``ahb_0``.

13 Release 1.4: the speed grade's top implemented anew
======================================================

``sdm_top_sg12_r2`` (the specification, section 13) keeps release 1.2's
floorplan: outline 395.28 x 197.64 um, the 3 x 3 grid, tile and SRAM
places, bands, channels, pins, pin order, pin layers and power grid. The
floorplan, power and pin stages are release 1.2's scripts with the level's
name; the LEF abstract equals release 1.2's byte for byte
(``make sdm_top_sg12_r2-check-abstract``). Run record 030 gives the plan,
the attempts and the result.

13.1 Recovery
-------------

1. Repair buffers. laypnr's cure against coupling from switching
   neighbours buffered every net into or over a tile for edges of about
   71 ps, against Liberty's limit of about 320 ps at SS. In release 1.2
   that was most of the 5,278 slew buffers and 846 wire-length buffers (run
   record 029). The new top turns the cures off in its place stage
   (``set_signoff_parts -noise_cures 0``); ``repair_design`` still keeps
   every Liberty slew, capacitance and fanout limit, and sign-off's
   ``electrical`` passes. 870 slew buffers remain, 142 um2.
2. Hold cells. Hold repair takes ``HB4xp67`` alone, the kit's largest delay
   a cell, where release 1.2 strung ``HB3xp67`` and ``HB4xp67``. Earlier
   clock taps for the input-port registers and longer port wires were
   tried and not kept (run record 030, section 2): the first moves the
   hold need into the next stage, the second gives about 2 ps for 10 um in
   a band 6.48 um high.
3. Result: 12,105 cells against 17,609, 2,327.1 um2 of cells against
   2,729.8 um2 (sign-off run 1).

13.2 Spare cells
----------------

The 18 groups stand at release 1.2's places, made by the same script.

1. Ties: one ``TIELOx1`` for every two gates (release 1.2: five), 90 in
   all; each drives at most five inputs, where release 1.2's 36 drove 10.5
   on average and the router warned (RSZ-9918).
2. Spare flops (review row DR-14): one ``SDFHx1`` a group, named after its
   gates (``spare_GROUP_10``), D on the group's first tie, SE on
   ``scan_en``, clock from ``clk_fab`` in ``ahb_0`` and ``ahb_1`` and from
   ``clk_core`` elsewhere. The chains take the flops in by place like any
   other flop. The tree stage takes their clock pins off while the tree is
   built, joins each to the nearest leaf of its domain that no clock gate
   drives (1.8 to 37.6 um away), and only then marks it ``dont_touch``, so
   that the tree builder never meets a marked flop. The spare check
   (``scripts/check_spares.tcl``) judges each flop's D, clock, SE, SI and
   QN; the scan flush passes with the flops on the 8 chains.
3. Free pins: no step keeps other nets' wires off the free spares' pins
   (open item). ``make r2-spare-clearance``
   (``scripts/r2/spare_pin_clearance.tcl``) measures them on the routed
   database: of the 558 signal pins of the 180 free gates, 241 have no M2
   or V1 shape of another net over their M1 shapes, 435 none but other
   spares' tie nets, and 554 keep at least one M2 track position with room
   for a V1; the 4 without one are outputs in ``format_sync``. Design nets
   cross nearly every pin in ``ahb_0``, ``ahb_1`` and ``format_sync``, where
   the groups stand in the south band under the AHB and format wiring, and
   14 of 31 pins in ``broadcast_0``. Release 1.3's free gates: 309 of 511
   clear, 398 clear of design nets, 4 without access. The ties of two gates
   put more tie wiring over neighbouring gates than release 1.2's ties of
   five. Figures from the working build at ``8dc0189``
   (``runs/excerpts/r2_spare_clearance.txt``).

``doc/images/sdm_top_sg12_r2_final.png`` shows the routed top with the
spare groups by name; ``doc/images/sdm_top_sg12_r2_north_band.png`` is a
close view of the north band from x 150 to 190 um: stage A's input
registers and their hold cells under the ``tx_in`` pins, with the port
wires.

14 Release 1.5 (in progress): routing rules of ``sdm_top_sg12_r3``
===================================================================

``sdm_top_sg12_r3`` keeps release 1.4's floorplan, pins, grid, spare groups
and placement flow, and adds routing rules on the clock nets from the
crosstalk analysis (the specification, section 14.4; run record 035,
attempt 6). The rules are non-default rules of laypnr, named on nets in
``flow/sdm_top_sg12_r3/settings.tcl`` and assigned once the tree is built
(``clocks.tcl``, ``cts.tcl``):

============================  ==================================  =========================================
Rule                          Nets                                Spacing (times the layer's minimum)
============================  ==================================  =========================================
tree builder's ``CTS_NDR_0``  the 8 nets that reach a tile's      M1 to M7: 2
                              clock pin
``CLOCK_TRUNK_SPACING``       the other 312 nets that the tree    M1 to M6: 2; M7: 4
                              builder gave a rule
``CLOCK_LEAF_SPACING``        419 leaf nets                       M5 to M7: 2 (M1 to M4 at the minimum)
``CLOCK_SPAN_SPACING``        11 named ``clk_core`` trunk spans   M1 to M5: 2; M6 and M7: 4
                              on the capture and reference
                              branches of the worst hold paths
============================  ==================================  =========================================

1. Layers. M6 takes four times the spacing only on the eleven named spans:
   on a 64 nm pitch that rule blocks two tracks each side of a 32 nm wire,
   which the south band and the channels cannot give (a rule of four on
   every trunk net left 101 route markers there). M7, beside the 448
   pass-through wires over the tiles, takes the rule of four on every
   trunk net with no marker.
2. Shields. laypnr has no shielding command; the rule of four on the named
   spans stands in for a shield on them (``clknet_7_6_0_clk_core``: 11.21
   to 7.09 fF of coupling, 11.50 to 15.18 fF to ground).
3. Price. On the merged extraction the top's clock nets carry 826.7 fF of
   coupling and 1,820.9 fF to ground (release 1.4: 922.2 and 1,759.4 fF),
   1.557 mW at 0.059 mW per 100 fF against 1.577 mW; sign-off's power check
   gives 200.41 mW for the whole top, 0.09 mW under the goal of 200.5 mW,
   on the ``sdm_tile_sg12`` views.
4. Long nets. Feeders, returns, LLR buses and the pass-through bus keep
   laypnr's layer choice; the analysis of release 1.4 named no setup victim
   at the top, so no layer range was set (open item of run record 035).
5. Delay cells. 276 cells on 215 data pins that fail the crosstalk hold
   bound, placed by the detailed-route stage from
   ``flow/sdm_top_sg12_r3/xtalk_delay_pins.tsv`` (run record 035).

``doc/images/sdm_top_sg12_r3_final.png`` shows the routed top;
``doc/images/sdm_top_sg12_r3_clock_span.png`` is a close view of the north
band from x 226 to 246 um and y 189 to 197.64 um, with the span
``clknet_7_6_0_clk_core`` (rule ``CLOCK_SPAN_SPACING``) highlighted on M6
and M7.
