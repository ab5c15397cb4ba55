.. ---------------------------------------------------------------------------
.. 010_top_floorplan.rst : top outline from the tile abstract, channel check
.. ---------------------------------------------------------------------------

=====================================
Run 010: top floorplan and its checks
=====================================

The floorplan stage was first built against a stand-in tile abstract of the
plan's outline (104 x 52 um), made in the build folder for that purpose
alone. Once the tile layout wrote ``build/sdm_tile/views/sdm_tile.lef``, the
stage read that instead; every figure here and in the floorplan document is
from the real abstract, whose outline the script reads from the LEF.

With the tile at 106.92 x 53.46 um the stage gave a die of 395.28 x
197.64 um: south band 10.26 um, north band 6.48 um (the plan's heights, since
the bands' cells need 5.6 um and 2.0 um at the placement density), west band
23.328 um and east band 30.024 um, channels 10.26 um between rows and
10.584 um between columns. The tile outline grew twice during the session
(101.52 x 50.76 um, then 106.92 x 53.46 um); the stage followed it without
change.

``scripts/check_channels.tcl`` passed all 11 items on the placed checkpoint:

.. code-block:: text

   PASS die_ratio                    395.280 x 197.640 um, ratio 2.0000
   PASS channel between columns 0 and 1 10.584 to 10.584 um
   PASS channel between rows 0 and 1 10.260 to 10.260 um
   PASS pin_edges                    0 of 1656 ports off their edge

To see it fail, a copy of the pins checkpoint was made with ``u_tile1``
moved 4 um east and ``clk_core`` placed on the west edge on M6. The check
failed both items and exited with an error:

.. code-block:: text

   FAIL channel between columns 0 and 1 10.584 to 14.584 um
   PASS channel between columns 1 and 2 6.584 to 10.584 um
     port clk_core wants 'south', lies on 'west'
   FAIL pin_edges                    1 of 1656 ports off their edge
   check_channels: 11 items, 2 failed

The copy was made by a scratch script in the build folder and is not kept.

===========================  ===================  ===================
Figure                       Plan                 Run 010
===========================  ===================  ===================
Die                          384 x 192 um         395.28 x 197.64 um
North band                   about 6 um           6.48 um
South band                   about 10 um          10.26 um
West and east bands          52 um together       53.352 um together
Channels                     10 um                10.26 and 10.584 um
===========================  ===================  ===================

Not checked here: the floorplan targets of ``flow/sdm_top/targets.tcl`` by
the shared layout check, whose script does not exist yet.
