.. ---------------------------------------------------------------------------
.. floorplan_tile.rst : sdm_tile floorplan, power grid and clock as built
.. ---------------------------------------------------------------------------

=======================
sdm_tile floorplan
=======================

The tile is hardened once and placed eight times at the top. Its layout is
built by the stages in ``flow/sdm_tile`` (floorplan, scan swap, bit-slice
placement, power grid, placement, clock tree, global and detailed routing,
finish) and its views by ``flow/sdm_tile/views.tcl``. The figures below are
those of run 010 (``METRIC_W`` = 12, netlist of 18,961 cells) unless another
run is named.

.. image:: images/sdm_tile_place.png
   :width: 100%

The pictures of this document are drawn from the layout's DEF files by
``make sdm_tile-pictures``. This one shows the placed tile with the bit-slice
registers highlighted, the T2 metrics in one band of 32 columns, the T3 minima
in one band of 40 columns and the T4 class sums in two tiers of 36 columns.

1 Outline
=========

1.1 Sizing
----------

The die is a 2:1 rectangle and the core is sized for 58% utilization of the
final placed cells, counted as cells and taps over the core area without fill
and decap. The floorplan stage sizes it from the synthesized netlist.

1. The scan swap replaces every ``DFFHQNx1`` (0.2916 um²) by an ``SDFHx1``
   (0.3645 um²) of the same flavour, so its growth is known exactly.
2. Repair and clock growth are shares of the scanned netlist's area, measured
   on routed layouts, 1.8% for port buffers, tie cells, repair buffers and
   sizing (runs 004 and 007 both gave 1.8%), and 3.7% for the clock tree and
   hold buffers (3.9% in run 004, 3.5% in run 007, the mean taken).
3. Taps are counted for the rows (two end caps a row and one tap per 50 um of
   row in the checkerboard).
4. The core height is the fewest whole rows for which the width that gives
   58% still leaves side margins of at least 1.08 um in a die twice as wide
   as it is high. The core width is then set in pairs of sites, and the side
   margins take up the rest of the die width.

Whole rows alone would step utilization by 0.6 points. With the width set by
site pairs the planned utilization lands within 0.06 points of the target, and
the routed result differs from the plan only by the spread of the growth
between runs (5.3% to 6.2% of the scanned area in runs 004 to 010). The
derivation is listed in the following table (``reports/floorplan_outline.rpt``).

==============================  ====================
Item                            Value
==============================  ====================
Netlist cell area               2,721.1 um²
Flops swapped to scan           3,472
Scan swap growth                253.1 um²
Repair growth, 1.8%             53.5 um²
Clock and hold growth, 3.7%     110.0 um²
Planned final cell area         3,137.8 um²
Taps planned                    776 (22.6 um²)
Rows, sites per row             194, 1,926
Core                            104.004 x 52.380 um
Die                             106.920 x 53.460 um
Side and top margins            1.458 um, 0.540 um
Planned utilization             58.01%
Measured utilization (routed)   58.08%
==============================  ====================

The core is 1.986:1. The measured final cell area is 3,141.5 um², 0.1% over
the plan. Hold buffers take 983 cells (78.7 um²) of it.

1.2 Rows, tracks and taps
-------------------------

Rows are horizontal, 0.27 um high, on the kit's site ``asap7sc7p5t``, and the
tracks are the kit's (seven M2 tracks a row). ``TAPCELL_ASAP7_75t_L`` serves as
tap and end cap. Taps stand 25 um apart in a checkerboard, so every cell lies
within 12.5 um of a tap along each of its wells, against the kit's rule of
30 um. The stage placed 388 end caps and 392 taps.

2 Pins
======

Signal pins are on M5 at the north and south edges, 0.024 x 0.40 um, in the
order of the Rigaudon-SDM interface, section 2.3, from west to east. They
stand in groups, each centred at a share of the die width and at a pitch of
0.96 um. A pin that would sit over a vertical power strap pair moves east
past it onto the next free track, so that its wire drops straight into the
core. The groups are listed below.

=======  ========  =====================================================  ====================
Edge     Centre    Ports, west to east                                    Reason
=======  ========  =====================================================  ====================
north    0.020     ``scan_in[0]``, ``scan_in[1]``                         chains 0 and 1 start
north    0.220     ``sym_in[0:11]``                                       over the X slice
north    0.375     ``cfg_we``, ``cfg_addr[0:5]``, ``cfg_wdata[0:9]``,     format registers
                   ``rst_n``
north    0.500     ``clk_core``                                           root of the tree
north    0.540     ``scan_en``, ``cfg_apply``, ``sym_vld``                controls
north    0.780     ``sym_in[12:23]``                                      over the Y slice
north    0.980     ``scan_in[2]``, ``scan_in[3]``                         chains 2 and 3 start
south    0.020     ``scan_out[0]``, ``scan_out[1]``                       chains 0 and 1 end
south    0.500     ``llr_out[12:41]``, ``dec_out[0:6]``, ``dec_vld``,     T7 registers
                   ``llr_vld``, ``llr_out[0:11]``
south    0.980     ``scan_out[2]``, ``scan_out[3]``                       chains 2 and 3 end
=======  ========  =====================================================  ====================

``clk_core`` stands 0.31 um east of the die centre, where the strap pair
beneath the centre moved it. Supply pins are the M6 straps (section 4), for
the top's M7 straps.

3 Bit-slice placement
=====================

3.1 Bands
---------

The T2, T3 and T4 registers stand in horizontal bands. Each band is centred
on the south edge of its slab of the data flow, where the slab's registers
hand over to the next slab's logic. A slab holds its registers and the logic
that feeds them through logic alone, found by tracing the fan-in of each
register group in the netlist. With the slabs' areas taken north to south,
the edge of a slab lies at the share of the core height that the slabs north
of it take of the total area. The slabs are listed below
(``reports/bitslice_bands.rpt``).

==========  ========================================  ==========  ===================
Slab        Registers                                 Area        Band (first row)
==========  ========================================  ==========  ===================
inputs      T0 copies, cfg port, valids, tokens       49.0 um²
t1          T1 magnitudes                             298.2 um²
format      shadow and active format registers        297.5 um²
t2          T2 metrics                                505.5 um²   row 70 of 194
t3          T3 subset minima                          350.1 um²   row 93
t4          T4 class sums                             897.4 um²   row 145
outputs     T5 to T7                                  554.3 um²
==========  ========================================  ==========  ===================

3.2 Columns
-----------

Every register has a site in a column by polarization, point, subset or slot,
with bit b in the b-th row of its band (bit 0 northmost). X columns run west
from the centre line and Y columns east, mirrored, and the joint sums M[c] stand in
the centre. The families are listed below for W = 12.

========  ==========  =======  =====  ======  ========  =====================================
Family    Registers   Columns  Tiers  Pitch   Side      Column order from the centre line
========  ==========  =======  =====  ======  ========  =====================================
T2 X      192         16       1      3.10    west      point 0 to 15
T2 Y      192         16       1      3.10    east      point 0 to 15
T3 X      240         20       1      1.62    west      subset, then min and (j, v)
T3 Y      240         20       1      1.62    east      subset, then min and (j, v)
T4 CX     384         32       2      1.62    west      slot, then (j, v), slots 4 to 7 in
                                                        the second tier
T4 M      96          8        2      1.62    centre    slot
T4 CY     384         32       2      1.62    east      slot, then (j, v)
Total     1,728
========  ==========  =======  =====  ======  ========  =====================================

Pitches are in um. The T2 pitch spreads the 16 sum-of-squares arrays of a
slice over its half of the die. T3 and T4 columns stand at the flop width
plus one fifth, since their logic is smaller. The first column of a west or
east family stands 0.8 um (T2, T3) or 3.6 um (T4, beside the M columns) from
the centre line. Sites snap to the site grid, keep clear of taps and take the
row's orientation. The registers are found by name (``u_metric.metric_x``,
``u_subset_x.subset_min`` and ``cond_min``, ``u_combiner.class_sum_*``), and
the stage stops if a family has more or fewer than its columns times W
registers. The sites are written to ``build/sdm_tile/bitslice_sites.txt`` and
the registers are fixed before global placement.

3.3 Result
----------

``scripts/check_bitslice.tcl`` counts the registers whose origin lies within
2 um of their site in the routed database and fails below 95% or on a missing
register. Run 010 keeps all 1,728 registers on their sites (largest
displacement 0 um).

4 Power grid
============

4.1 Grid
--------

Rails on M1 and M2 follow the rows. Vertical M5 straps join them through
stacked vias, and horizontal M6 straps join the M5 straps. The M6 straps are
the tile's supply pins. The straps are listed below.

=======  ===========  =========  ==========  ==========  ================
Layer    Direction    Width      Spacing     Pair pitch  Pairs
=======  ===========  =========  ==========  ==========  ================
M1, M2   horizontal   0.018 um   rails       0.54 um     every row edge
M5       vertical     0.216 um   0.072 um    2.70 um     39
M6       horizontal   0.288 um   0.096 um    5.40 um     10
=======  ===========  =========  ==========  ==========  ================

The picture shows the grid over the bit-slice sites before placement: M5
pairs upright, M6 pairs across, rails on every row edge.

.. image:: images/sdm_tile_pdn.png
   :width: 100%

Each pair (VDD then VSS) repeats at its pitch, and the pairs of each layer are
centred on the core (0.45 um from the core edge to the outer M5 straps at both
sides), so both ends of every rail are fed alike. The M5 pairs
block 19% of the M5 tracks and the M6 pairs 12% of the M6 tracks.

4.2 Static drop
---------------

The tile's share of the static drop is 0.6% of the supply from its M6 pins.
The flow's estimate (``flow/sdm_tile/ir.tcl``) takes power at TT with every
input toggling in half the cycles, as random symbols at full rate do, and
feeds the grid on its M6 straps. Sign-off judges the drop with its own
workload's activity.

The grid was chosen on the routed layout of run 002 (W = 10, 44.7 mW). The
drop of each variant is listed below for VDD, M6 straps at 0.288 um.

============================================  ==========  ==========
Variant                                       M6 pitch    VDD drop
============================================  ==========  ==========
M5 0.12 um at 5.4 um, first pair 1.35 um in   5.4 um      1.31%
M5 0.12 um at 2.7 um, first pair 1.35 um in   5.4 um      0.80%
M5 0.12 um at 5.4 um, centred                 5.4 um      1.09%
M5 0.12 um at 2.7 um, centred                 2.7 um      0.53%
M5 0.216 um at 2.7 um, centred                2.7 um      0.39%
M5 0.216 um at 2.7 um, centred (chosen)       5.4 um      0.41%
============================================  ==========  ==========

The worst drop of the first grid lay in the cells west of the first M5 pair,
1.35 um from the core edge, where the rails are fed from one end only, in the
dense rows of the T2 band. Centring the pairs removed that, and the narrower
M5 pitch and wider M5 straps cut the rail and strap drop. The M6 pitch matters
little once M5 is dense, so M6 keeps 5.4 um and more of its tracks. On run 010
the estimate gives 43.4 mW, 0.26% (1.84 mV) for VDD and 0.26% (1.80 mV) for
VSS, against 0.6%. Sign-off's whole run of the same layout, with its
workload's activity, read 14.48 mW and a drop of 0.157% (1.10 mV), so the
flow's input activity of 0.5 overstates the power about three times and
leaves the grid with margin.

5 Clock
=======

``clk_core`` enters at the north centre. The tree is built of LVT buffers
(``BUFx4``, ``BUFx8``, ``BUFx12``, root ``BUFx12``) with the builder's skew
bound of 30 ps, and is estimated and routed on M5 and M6. Clock wires are
estimated at M5's resistance, and every clock net, leaves included, is held
to M5 and M6 in routing. The 52 clock gates of the RTL (``ICGx1_ASAP7_75t_L``,
test enable ``scan_en``) stay as instantiated, and the tree balances their
branches with the free ones. The tree of run 010 is summarized below.

==============================  ==============================
Item                            Value
==============================  ==============================
Sinks                           3,472 flops behind 52 gates
Clock buffers                   200
Latency, builder's estimate     181.6 to 197.9 ps (SS)
Skew, builder's estimate        16.3 ps
Latency, routed, SS             168.9 to 188.2 ps, mean 179.1 ps
Latency, routed, SS, derated    154.7 to 204.1 ps
Latency, routed, FF, derated    89.4 to 117.8 ps
Clock wire on M5 and M6         94% of 4,435 um
==============================  ==============================

The routed SS latency is the midway between the early and late arrival at
each register, as the port budgets count it, so every register lies within
10.3 ps of the mean. The derated rows are ``report_clock_latency`` with the
SDC's 5% derates, early side for the least and late side for the most, so
their spread includes the derates. The port delays count from the mean clock
arrival at the registers, so the SDC is read again once the tree stands.

6 Scan
======

Every flop is swapped to its scan twin after the floorplan and stitched by
location after the first global placement into four chains. The flops are
split by x into four strips of equal count, west to east, and each chain snakes
through its strip from north to south in bands of four rows, from
``scan_in[k]`` on the north edge to ``scan_out[k]`` on the south edge. Run 010
has four chains of 868 flops (limit 1,000). SDFH has only QN, so a chain
inverts once per flop and once per inverter on a link. The chain file
(``final/scan_chains.txt``) records each chain's parity from a trace of the
routed netlist, and the flush bench reads it. All four chains of run 010 have
even parity.
