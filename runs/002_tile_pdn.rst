.. ---------------------------------------------------------------------------
.. 002_tile_pdn.rst : static drop over the tile's share, grid redone
.. ---------------------------------------------------------------------------

=================================
Run 002: tile power grid and drop
=================================

Run 002 used a grid of the kit's usual sizes: M5 straps 0.12 um wide and M6
straps 0.288 um wide, pairs every 5.4 um, the first pair 1.35 um inside the
core. The flow's drop estimate on its routed layout, fed at the M6 pins with
power at TT and an input activity of 0.5 (44.7 mW), read:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 9.14e-03 V
   Percentage drop  : 1.31 %
   Net              : VSS
   Percentage drop  : 1.20 %

That is twice the tile's share of 0.6%. The worst cells lay at x = 1.1 to
1.9 um in the rows of the T2 band (y = 28.35 um): west of the first M5 pair,
where the rails are fed from one end only, and where the register band draws
the most current. Elsewhere in that row the drop was about 1.5 mV.

Variants were computed on the same placement, one change at a time, to find
which part of the grid carries the drop (VDD, M6 0.288 um):

============================================  ==========  ==========
Variant                                       M6 pitch    VDD drop
============================================  ==========  ==========
M5 0.12 um at 5.4 um, first pair 1.35 um in   5.4 um      1.31%
M5 0.12 um at 2.7 um, first pair 1.35 um in   5.4 um      0.80%
M5 0.12 um at 5.4 um, first pair 1.35 um in   2.7 um      1.06%
M5 0.216 um at 5.4 um, first pair 1.35 um in  5.4 um      0.91%
M5 0.12 um at 5.4 um, centred                 5.4 um      1.09%
M5 0.12 um at 2.7 um, centred                 2.7 um      0.53%
M5 0.216 um at 2.7 um, centred                2.7 um      0.39%
M5 0.216 um at 2.7 um, centred                5.4 um      0.41%
============================================  ==========  ==========

The fix centres the strap pairs on the core in both directions and takes M5
at 0.216 um every 2.7 um, with M6 kept at 5.4 um, where it costs little
drop and frees M6 tracks. Run 003 built that grid through the whole flow.

===========================  ==============  ==============
Figure                       Run 002         Run 003
===========================  ==============  ==============
M5 straps                    0.12 at 5.4     0.216 at 2.7
Drop VDD / VSS (estimate)    1.31% / 1.20%   0.36% / 0.39%
WNS at SS, routed            +49.6 ps        +54.4 ps
Routed utilization           58.23%          57.96%
Router violations            0               0
===========================  ==============  ==============

The estimate is the flow's own. Sign-off judges the drop with its workload's
activity and has not been run on the tile yet.
