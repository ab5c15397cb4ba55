.. ---------------------------------------------------------------------------
.. budgets.rst : port budgets of sdm_top and sdm_tile
.. ---------------------------------------------------------------------------

============
Port budgets
============

1. Top-level budgets
====================

The port budgets of ``sdm_top`` are the specification's. They count from the
mean clock arrival at the registers of the port's clock, and every port has a
``BUFx2_ASAP7_75t_L`` driver and a 10 fF load. The functional budgets are
listed in the following table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
     - Minimum (ps)
   * - ``sym_*``
     - ``clk_core``
     - 420
     - 
     - 0
   * - ``dec_*``
     - ``clk_core``
     - 
     - 460
     - 0
   * - ``llr_*``
     - ``clk_core``
     - 
     - 370
     - 0
   * - ``tx_*``
     - ``clk_core``
     - 500
     - 500
     - 0
   * - ``h*`` (AHB-Lite)
     - ``clk_fab``
     - 1,250
     - 1,250
     - 0

In the shift mode both clocks run at 10 ns and every port has 2,000 ps in and
out. The scan ports and the controls ``scan_en`` and ``test_mode`` have a fifth
of their clock's period in every mode: 2,000 ps in shift, 185.185 ps on
``clk_core`` and 500 ps on ``clk_fab`` in the functional mode. The
specification sets no functional budget for them, and the same share keeps
every path through a scan input timed without an exception. Scan bits 0 to 38
count on ``clk_core`` and bit 39 on ``clk_fab``.

Every path between the two clocks is bounded by a maximum delay of one
``clk_core`` period (925.926 ps) that ignores clock latency, with hold cut.
``rst_n`` has no port delay. It is bounded by a maximum delay of 2,000 ps, the
shift mode's port budget, because in test mode the pin reaches every fabric
register through the synchroniser bypass. In the flow, where ``scan_en`` and
``test_mode`` are free, every path from them takes the same 2,000 ps, with
hold still timed.

2. Tile port paths
==================

2.1 Geometry. Each tile is about 104 x 52 um, with its inputs on the north
edge and its outputs on the south edge (Rigaudon-SDM architecture, section
6). Every input of the tile comes from a top-level register in the 10 um
channels beside it: the R2 stage of the symbol feeders, the last stage of the
format broadcast pipeline, and the last stage of the core reset distribution.
Every output goes to an R11 register in the same channels. The longest route
between such a register and a tile pin is taken as 120 um: the width of the
tile, the width of a channel, and a few um for the route's bends.

2.2 Wire. A 120 um route at the platform's signal-wire values (32.3 ohm/um,
0.173 fF/um) has 3.88 kohm and 20.8 fF. It was timed as a ladder of 12 RC
segments.

2.3 Cells. The channel registers are taken as ``DFFHQNx2_ASAP7_75t_L``, the
tile's port buffers as ``BUFx2_ASAP7_75t_L``. Delays come from the kit's LVT
libraries at SS and FF, timed in OpenSTA 3.1.0 (``sta``) with a clock slew of
30 ps.

2.4 Clock. The top's clock tree balances the channel registers against the
tiles' internal insertion, which the top reads from the tile's timing views
(Rigaudon-SDM architecture, section 6.5). The residual skew between a channel
register and the tile's mean register arrival is taken as 30 ps either way,
the spread that sign-off allows the registers on ASAP7 port paths. The top
holds it by trimming each tile's clock leaf on the routed layout and by
moving or delaying early boundary registers (sdm_top floorplan, section 8).
The clock report fails beyond 30 ps; run 019 measured at most 23.61 ps at
SS, 19.43 ps at TT and 17.12 ps at FF, flat on sign-off's parasitics.

3. Tile path figures
====================

The following table gives the delays of the port paths from the OpenSTA run
of 2026-12-22 described in section 2. Times count from the launching or
capturing register's clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Value (ps)
   * - Channel register clock to tile pin, 120 um route
     - SS
     - 141.1
   * - Channel register clock to its output, 1 fF load
     - FF
     - 30.8
   * - Tile pin to channel register data pin, 120 um route
     - SS
     - 38.4
   * - Tile port buffer, 21.3 fF against 10 fF load
     - SS
     - 57.2 against 47.7
   * - Channel register setup, 181 ps input slew
     - SS
     - 29.0
   * - Channel register hold, 13 ps input slew
     - SS
     - 12.6
   * - Channel register hold, 7 ps input slew
     - FF
     - 8.6

4. Tile budgets
===============

4.1 Derivation. The figures of section 3 come from the static timing script
``scripts/budget/port_paths.tcl`` on the netlist ``scripts/budget/port_paths.v``,
with the 120 um routes written as RC ladders by ``scripts/budget/ladder.py``.
Each figure of section 3 takes the 5% derate of sign-off in
the direction that loses time, and the 30 ps of skew. The results are rounded
away from the tile to 5 ps.

- Input, latest: 1.05 x 141.1 + 30 = 178.2 ps, so 180 ps.
- Input, earliest: 0.95 x 30.8 - 30 = -0.7 ps, so -5 ps.
- Output, latest: 1.05 x (38.4 + 9.5) + 29.0 + 30 = 109.3 ps, so 110 ps. The
  9.5 ps are what the tile's port buffer loses to the real load of the route
  against the 10 fF of the tile's constraints.
- Output, earliest: over the shortest route, which adds no delay, a new
  value must not reach the tile pin before 12.6 + 30 = 42.6 ps after the
  capturing edge, so the minimum output delay is -42.6 ps, and -45 ps.

4.2 Budgets. The tile's budgets are listed in the following table. They
stand in ``constraints/sdm_tile.sdc`` and, as the limits that sign-off holds
the tile to, in ``signoff/sdm_tile.toml``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max (ps)
     - Min (ps)
   * - ``sym_in``, ``sym_vld``, ``cfg_*``, ``rst_n``
     - input
     - 180
     - -5
   * - ``dec_out``, ``dec_vld``, ``llr_out``, ``llr_vld``
     - output
     - 110
     - -45
   * - ``scan_in``, ``scan_en``
     - input
     - 185.185
     - 0
   * - ``scan_out``
     - output
     - 185.185
     - 0

In the shift mode every port of the tile has 2,000 ps in and out, as at the
top.

4.3 What the top must hold. The budgets hold only where the top keeps the
assumptions of section 2: every channel register drives a tile pin over at
most 120 um of unbuffered route or an equivalent buffered one, the channel
registers are ``DFFHQNx2`` or stronger, and their clock arrives within 30 ps
of the tile's mean register arrival. Sign-off does not judge whether the
levels' budgets match. The flat timing of the whole block at SS and FF does.
