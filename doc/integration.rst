.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration of sdm_top
.. ---------------------------------------------------------------------------

==============================
Rigaudon-SDM integration notes
==============================

``sdm_top`` is delivered as a hard macro for chip integration. Eight such
blocks carry the chip's 69.12 GBd. Each block takes eight symbols per
``clk_core`` cycle from the equalizer, returns eight 7-bit decisions to
carrier recovery after 12 cycles, and streams 56 LLRs per cycle to the FEC
decoder in its interleaved order. The ports, registers and protocols are
specified in the Rigaudon-SDM interface. This note lists what the chip must
provide and what it receives.

1 Views
=======

The views below are built by ``make sdm_tile-handoff sdm_top-handoff`` from a
clean checkout. Paths are under ``build/``.

=========================  ==================================================
View                       Files
=========================  ==================================================
GDS                        ``sdm_top/final/sdm_top.gds``, ``sdm_tile/final/sdm_tile.gds``
Abstract                   ``sdm_top/views/sdm_top.lef``, ``sdm_tile/views/sdm_tile.lef``
Timing models              ``LEVEL/views/LEVEL_{ss,tt,ff}.lib``, one corner per session
Netlist                    ``LEVEL/final/LEVEL.v`` (scan chains stitched)
Parasitics                 ``LEVEL/final/LEVEL.spef``
Constraints                ``constraints/sdm_top.sdc``, ``constraints/sdm_tile.sdc``
=========================  ==================================================

The timing models are written from the routed layout with extracted
parasitics and propagated clocks, from constraints without the clock port's
driving cell. The SRAM has a typical view only, so figures that depend on it
are estimates; the constraints derate it by 10% at every corner.

2 Clocks and modes
==================

1. ``clk_core`` is 925.926 ps (1.08 GHz) and enters at the south centre.
   ``clk_fab`` is 2,500 ps (400 MHz), asynchronous to it, and serves only the
   AHB-Lite slave in the south band.
2. The chip's clock tree must deliver ``clk_core`` to the block's pin with the
   port budgets of section 3 counted from the block's mean register arrival,
   which the timing models give.
3. Scan shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at
   1. The block has 40 chains, ``scan_in[39:0]`` to ``scan_out[39:0]``. Chains
   0 to 31 are the tiles' own (four per tile, 868 flops each), chains 32 to
   38 the top's ``clk_core`` flops and chain 39 its ``clk_fab`` flops. Chains
   may invert; the chain files ``LEVEL/final/scan_chains.txt`` give each
   chain's order and parity.
4. ``test_mode`` bypasses the two reset synchronisers, whose four flops are
   the only ones outside the chains.

3 Port budgets
==============

The budgets of the functional mode are the specification's (Rigaudon-SDM
requirements, item 4). They are given in the following table, counted from
the mean ``clk_core`` arrival at the block's registers (``clk_fab`` for the
AHB-Lite ports), with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load.

===================  ===========  =====================================
Ports                Edge         Budget
===================  ===========  =====================================
``sym_*``            west         input delay 420 ps
``dec_*``            west         output delay 460 ps
``llr_*``            east         output delay 370 ps
``tx_in``            north        input delay 500 ps
``tx_out``           south        output delay 500 ps
``h*``               south        1,250 ps in and out, on ``clk_fab``
===================  ===========  =====================================

4 Reset
=======

``rst_n`` is asynchronous and active low. It must stay low for at least
40 ns. The block clears every pipeline and handshake in that time and
accepts no symbol and no AHB-Lite transfer while its logic is in reset.
The reset behaviour of each domain is given in the Rigaudon-SDM interface,
section 8.

5 Power
=======

1. Supplies are ``VDD`` and ``VSS``. The block's grid ends in M7 straps over
   the whole die, which the chip's grid feeds from above.
2. The static IR-drop limit of 3% per rail is shared: at most 2.4% in the
   top's grid down to the tiles' M6 pins and at most 0.6% inside a tile. Each
   SRAM is counted at 3 mW.
3. Routing inside the block uses M1 to M7. The chip may route over the block
   only above M7.

6 Operation
===========

1. After reset, every format register is zero, no class slot is valid, and
   every decision is label 0 with all LLRs 0.
2. Software writes ``CTRL``, ``ALPHA_X``, ``ALPHA_Y`` and ``PAIR``, then writes
   ``APPLY`` and polls ``STATUS.BUSY`` until it reads 0. The new format
   applies to every lane from one symbol on, with no symbol seeing a mix.
3. The equalizer marks the first valid cycle of each 64-cycle frame with
   ``sym_sof``. The LLR stream of a frame leaves on ``llr_out`` in 64
   consecutive cycles, ``llr_sof`` on the first, 16 cycles after the frame's
   last symbol.
4. The pass-through bus ``tx_in`` to ``tx_out`` has exactly two ``clk_core``
   flop stages and no reset.
