.. ---------------------------------------------------------------------------
.. 014_top_views.rst : the top's flow again on the tile's later views
.. ---------------------------------------------------------------------------

=========================================
Run 014: the top on the tile's new views
=========================================

The tile layout rebuilt the tile and its views at 00:14 UTC, a minute after
run 013 had read them, for the second whole sign-off of the
tile. The outline and pins are unchanged (106.92 x 53.46 um); the timing
views changed. Run 014 is ``make sdm_top-layout`` again, with the same
netlist, constraints and flow, on those views; its layout is the one in
``build/sdm_top/final`` and in the pictures.

The stages compare with run 013 as follows (SS, 5% derates; hold at SS and
FF).

==================================  ==============  ==============
Figure                              Run 013         Run 014
==================================  ==============  ==============
WNS placed                          +282.8 ps       +282.8 ps
WNS after the tree                  +136.2 ps       +139.9 ps
WNS on global routes                +104.9 ps       +99.8 ps
WNS final, extracted                +116.8 ps       +71.9 ps
Worst hold final (FF)               +10.6 ps        +5.8 ps
Edges into the router's reserve     2               1
Router violations, final check      0               0
Cells final                         21,344          20,628
Hold cells                          6,860           6,126
Port registers from the mean        27.7 ps         20.4 ps
SRAM pins after the register mean   +36.7 ps        +51.3 ps
Tiles after the register mean       +7.8 ps         +14.3 ps
==================================  ==============  ==============

The final setup slack fell by 45 ps while the global-route figure fell by
5 ps. The worst path is now an input of the pass-through bus, whose hold
repair on extracted wires gave it three delay cells and a buffer, 247 ps in
all, against its 500 ps budget:

.. code-block:: text

   500.00  843.57 v input external delay
     2.45  846.03 v tx_in[263] (in)
    77.45  923.48 v hold4050/Y (HB4xp67_ASAP7_75t_L)
    82.22 1005.70 v hold4051/Y (HB4xp67_ASAP7_75t_L)
    62.38 1068.09 v hold9458/Y (HB3xp67_ASAP7_75t_L)
    25.40 1093.48 v hold10045/Y (BUFx2_ASAP7_75t_L)
            71.93   slack (MET)

The hold that these cells pay for comes from the port budgets' reference:
the input delay counts from a register's clock pin at the mean arrival with
the early derate, and stage A captures with the late one. Both channel and
pass-through checks passed again (11 of 11 and 7 of 7, least M7 share
0.986), and the early sign-off run on run 014's placement passed its five
checks. The whole stage chain took 58 s (detailed route 30 s, 1.25 GB).
