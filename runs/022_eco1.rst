.. ---------------------------------------------------------------------------
.. 022_eco1.rst : ECO 1, symmetric LLR saturation on release 1.0's layouts
.. ---------------------------------------------------------------------------

=====================================================================
Run 022: ECO 1, symmetric LLR saturation on release 1.0's layouts
=====================================================================

ECO 1 changes every LLR's saturation from -32 to +31 into -31 to +31
(review row E-1). The frozen design's RTL and scripts stay as released. The
RTL, model and bench changes are ``eco/eco1.patch``, which make applies to a
copy in ``build/eco1/src``. The tile's ECO is one stage script on release
1.0's routed tile, ``flow/sdm_tile_eco1/eco.tcl``. The top's ECO,
``flow/sdm_top_eco1/eco.tcl``, takes release 1.0's routed top with the ECO
tile's views. The picture ``doc/images/sdm_tile_eco1_final.png`` shows the
routed ECO tile with the new cells highlighted along its south edge. Both levels were then signed off whole with their own
configurations (``sdm_tile_eco1``, ``sdm_top_eco1``), each with a
``[frozen]`` table and goals.

1 Plan
======

The plan below was worked out on release 1.0's routed tile netlist and
sign-off's SS and FF parasitics of tile sign-off run 5, before the first
ECO run.

1.1 Cone
--------

The seven T7 words ``u_round.llr_value[k]`` (k = 0 to 6) are plain
registers with no enable, and each D word is the rounded and saturated LLR
itself. The only code that changes is 100000 (-32), which becomes 100001
(-31). The next state of bit 0 is therefore

.. code-block:: text

   d0' = d0 | (d5 & ~d4 & ~d3 & ~d2 & ~d1)

where d0 to d5 are the nets on the word's six D pins. Seven register
inputs change (``u_round.llr_value[k][0]``); the other 35 registers of the
words keep their function and gain one load on their D net.

1.2 Cells and nets
------------------

Each LLR takes three LVT cells: ``NOR3x1`` (d1, d2, d3), ``INVx1`` (d4) and
``AO31x2`` (d5, the NOR3, the inverter; d0), whose output drives bit 0's D
pin. Two cells (a four-input NOR and an AO21) would serve, but the kit's
four-input NOR and every one-cell form exist only as the reduced-drive
``xp`` cells, which the flow bars everywhere. The plan is 21 cells. The
nets rerouted are the six D nets of each word and its three new nets: 63.

1.3 Slack at the endpoints in release 1.0
-----------------------------------------

The table gives, for each LLR, bit 0's slack and the worst slack over the
word's six D pins, from the sign-off parasitics of release 1.0 (setup at
SS, hold at FF, one timer session with both corners).

=====  ===============  ==============  ==================  ======================
LLR    Bit 0 setup      Bit 0 hold      Worst setup, word   Bit 0 setup planned
=====  ===============  ==============  ==================  ======================
0      115.57 ps        49.42 ps        96.79 ps (bit 1)    about 47 ps
1      113.66 ps        52.49 ps        94.69 ps (bit 2)    about 45 ps
2      128.81 ps        53.21 ps        106.98 ps (bit 4)   about 57 ps
3      128.89 ps        50.39 ps        108.35 ps (bit 2)   about 58 ps
4      144.76 ps        48.36 ps        122.31 ps (bit 1)   about 72 ps
5      129.28 ps        51.25 ps        111.13 ps (bit 2)   about 61 ps
6      122.53 ps        55.81 ps        102.07 ps (bit 2)   about 52 ps
=====  ===============  ==============  ==================  ======================

Bit 0's new arrival is the latest of the word's D nets plus the NOR3 and
AO31, about 50 ps at SS, so the planned setup slack of bit 0 is the word's
worst less 50 ps. Hold only gains. The tile's worst setup slack is 35.954
ps, elsewhere, so bit 0 was expected to stay off the critical path.

1.4 Placement
-------------

The 42 registers sit in the rows along the south edge (y 0.54 to 2.43 um),
near the ``llr_out`` pins. Each LLR's three cells go beside its bit 0
register, within 5 um, and every start cell stays where it is. The fill
that the new cells need is taken out, and the gaps left are filled again.

2 Edit and routing
==================

The stage reads ``build/sdm_tile/finish.odb``, opens the router's edit
session, finds each word's registers and D nets by name, creates the cells
and nets, and moves bit 0's D pin to the new net. The router places the new
cells, takes out only the fill they need, routes the touched nets globally
and in detail, and closing the session takes the wires off the nets whose
pins changed, which a second ``detailed_route`` wires again around every
standing wire. The stage then fills the gaps (prefix ``ECO1_FILL_``), writes
the final database, DEF, netlist, chain record and SPEF, and stops if the
counts leave the plan or a cell lies over 5 um from its register.

The first run moved two start cells, ``_23150_`` and ``_23256_``, by one site
(0.054 um) to make room, and their nets were rerouted: sign-off's frozen
check counted 2 cells moved and 73 nets rerouted. Every start cell is now
locked while the router places the new cells, and unlocked after.

The final run gave the figures below (``build/sdm_tile_eco1/reports``).

.. code-block:: text

   cells_added 21 planned 21
   nets_touched 63 planned 63
   farthest_from_register_um 1.367 limit 5.0
   tile_eco_route: overflow 0.0 edges 0 violations 0
   eco        wns     20.5 tns        0.0 hold     7.14 util 0.5814 cells  20662

Sign-off's frozen check (tile run 1) counted 21 cells added, 0 removed, 0
resized, 0 moved and 63 nets rerouted. The tile's ``[frozen]`` table keeps
ports, placement, pins, pin order, outline and clock tree. It lists no
``except``: added cells are no change of any kind kept, and an ``except``
on the new cells (``u_round.eco1_*``) failed the check as matching nothing. The stage takes 4 s.

3 Result against the plan
=========================

The table compares bit 0 with the plan, on the ECO tile's sign-off
parasitics (tile sign-off run 1, same session kind as in section 1.3).

=====  ===================  ===============  ==============  ====================
LLR    Bit 0 setup planned  Bit 0 setup      Bit 0 hold      Worst setup, word
=====  ===================  ===============  ==============  ====================
0      about 47 ps          38.50 ps         41.70 ps        87.21 ps (bit 1)
1      about 45 ps          36.78 ps         55.60 ps        85.24 ps (bit 2)
2      about 57 ps          50.45 ps         60.90 ps        98.45 ps (bit 4)
3      about 58 ps          48.83 ps         40.35 ps        99.29 ps (bit 2)
4      about 72 ps          60.70 ps         41.52 ps        111.28 ps (bit 1)
5      about 61 ps          50.53 ps         47.48 ps        100.48 ps (bit 2)
6      about 52 ps          43.18 ps         57.39 ps        92.52 ps (bit 2)
=====  ===================  ===============  ==============  ====================

Bit 0 came 7 to 11 ps below the plan. The plan left out the cost of the new
loads: the word's other D nets lost 5 to 17 ps of setup, since their small
drivers (``AO331x1``, ``AO32x1``, ``INVx1``) now also drive a new pin and its
wire. Bit 0 of LLR 1 (36.78 ps) is now within 0.83 ps of the tile's worst
path, which did not move (35.954 ps). Bit 0's hold fell by up to 10.0 ps
(LLR 3, 40.35 ps), since its earliest path now comes through bit 5's net,
whose hold slack is 26 to 44 ps, and the AO31. It stays far above the
tile's worst, 6.919 ps.

4 Top
=====

The ECO tile's abstract LEF equals release 1.0's byte for byte (make checks
it before the top's stage), so the top's layout needs no edit. The top's
stage writes a DEF, netlist, SPEF and chain record equal byte for byte to
release 1.0's, and its timing views with the ECO tile's views. The top's
Liberty views differ from release 1.0's; its LEF does not.

Sign-off's frozen check refuses a start file equal in content to the final
layout's file, so the top's start is release 1.0's DEF read into OpenROAD's
database (``flow/sdm_top_eco1/start_db.tcl``). The check then found no
change of any kind kept, on every layer from M1 to M7 and V1 to V6: 0 cells
added, 0 nets rerouted.

``scripts/gds_cell_diff.py`` compares the top's GDS with release 1.0's cell
by cell. Only ``sdm_tile`` differs, and the two cells new to the GDS
(``AO31x2_ASAP7_75t_L``, ``NOR3x1_ASAP7_75t_L``) are placed only inside it.
Without ``sdm_tile`` named as allowed, the same comparison fails on those
three cells.

5 Sign-off and own checks
=========================

Both whole sign-off runs with ``--record`` ended in SIGNOFF PASS: the tile
with 29 checks (``frozen``, ``goals`` and ``faults`` included), the top with
30 (``levels`` on the ECO tile's run). Excerpts are in
``runs/excerpts/sdm_tile_eco1_signoff_run1.txt`` and
``runs/excerpts/sdm_top_eco1_signoff_run1.txt``. The fault that puts the
bound back at -32 failed the bench run ``llr_bound`` as required.

The table compares release 1.0's sign-off runs 5 with ECO 1's runs 1.

==========================  ==============  ==============  ==============  ==============
Figure                      Tile 1.0        Tile ECO 1      Top 1.0         Top ECO 1
==========================  ==============  ==============  ==============  ==============
Setup slack, SS             +35.954 ps      +35.954 ps      +118.498 ps     +118.498 ps
Hold slack, FF              +6.919 ps       +6.919 ps       +4.182 ps       +4.182 ps
Placed cells                20,641          20,662          17,285          17,285
Cell area                   3,141.51 um²    3,144.57 um²    2,669.16 um²    2,669.16 um²
Power (workload)            14.484 mW       14.497 mW       183.418 mW      183.524 mW
Static IR drop              0.157%          0.157%          1.073%          1.074%
Wire length                 104,985 um      105,080 um      339,531 um      339,531 um
DRC markers beyond stock    0               0               0               0
Mutants caught              30 of 30        30 of 30        28 of 30        28 of 30
Line and branch coverage    100%, 100%      100%, 100%      100%, 100%      100%, 100%
==========================  ==============  ==============  ==============  ==============

The project's own checks passed on the ECO pair: bit-slice placement (1,728
of 1,728 registers within 2 um, largest displacement 0.000 um), scan flush
of the tile's 4 chains and the top's 8, the four-state reset check on the
patched RTL, and cells and SLVT share (tile 20,662 cells, 2.12% SLVT; top
17,285 cells, 3.97% SLVT). The flat timing and the clock report of the ECO
pair are in run record 023.

6 Failed or unchecked
=====================

1. The first ECO run moved two start cells (section 2).
2. The first frozen check of the top refused the released DEF as start
   (section 4).
3. A layout-only sign-off run of the ECO tile made before the patched bench
   existed failed ``ir``: its activity run used release 1.0's bench, which
   expects -32 where the ECO netlist gives -31 (1,056 errors in the
   workload). Every other layout check passed in that run.
4. DRC: sign-off's draw checked 36 of the tile's 66 windows. The cells of
   LLRs 0 to 3 lie in windows (1, 0) and (9, 0), which the default draw
   left out; the seeded draws are given in run record 023.
5. The top's mutant survivors 8 and 17 and set-aside mutants 5 and 29 are
   those of release 1.0, as the draw is the same.
