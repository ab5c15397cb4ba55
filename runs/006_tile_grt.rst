.. ---------------------------------------------------------------------------
.. 006_tile_grt.rst : clock leaves routed below M5, held to M5 and M6
.. ---------------------------------------------------------------------------

==================================
Run 006: tile clock routing layers
==================================

The plan routes the clock on M5 and M6, and the tree is estimated at M5's
resistance. Run 005 set the clock layers to M5 and M6 for global routing, yet
its routed DEF held only 37% of the clock wire there:

.. code-block:: text

   trunk  M2 117  M3 195  M4 132  M5 306  M6 859  (um)
   leaf   M2 501  M3 987  M4 912  M5 392  M6 130  (um)

The router binds the clock layer range to the tree's trunks only, and the leaf
nets, from the last buffers to the flops, were routed with the signals on M2
to M4. The fix holds every clock net, leaves included, to M5 and M6 in the
global-route stage (the router's own per-net layer range, in
``tools/pnr/clock_routing.tcl``). Pin access still drops to M1 at each flop.

===========================  ==============  ==============
Figure                       Run 005         Run 006
===========================  ==============  ==============
Clock wire on M5 and M6      37% of 4,529    94% of 4,644
                             um              um
WNS at SS, routed            +27.9 ps        +26.6 ps
Worst hold (SS, FF)          +4.74 ps        +5.74 ps
Global route overflow        none            none
Router violations            0               0
Routed utilization           57.73%          57.72%
===========================  ==============  ==============

Timing moved by 1.3 ps and the routing stayed clean, so the change stays for
the plan's sake. The routed clock latency at SS is 154.8 to 202.1 ps at the
registers with the 5% derates (``reports/finish_latency.rpt``).
