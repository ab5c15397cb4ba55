.. ---------------------------------------------------------------------------
.. 001_tile_floorplan.rst : first tile layout, utilization under target
.. ---------------------------------------------------------------------------

=====================================
Run 001: tile floorplan growth shares
=====================================

The first run of the whole tile flow took the synthesis netlist of 22:56 UTC
(``METRIC_W`` = 10, 17,517 cells, 3,122 flops) from floorplan to finish. The
floorplan sized the core for 58% with 6% growth for repair and 2% for the
clock tree on top of the scan swap, following the plan. The routed layout
reached 56.03%, under the target's band of 57.5 to 58.5%.

The routed cells were sorted by origin. Against the scanned netlist
(2,706.0 um²) they added 4.75% in all:

.. code-block:: text

   clock       200 cells     37.1 um2
   hold        707 cells     57.9 um2
   netlist   17008 cells   2672.8 um2
   port        104 cells      8.1 um2
   repair      528 cells     58.7 um2

Repair buffers and port buffers came to 2.5% but sizing took 1.2% back, and
the clock tree with hold buffers (mostly on scan links, since the flow leaves
``scan_en`` free) came to 3.5%. The fix sets the growth shares to the measured
1.3% and 3.5%. Run 002 then reached 58.23%, and timing stayed met.

===========================  ==============  ==============
Figure                       Run 001         Run 002
===========================  ==============  ==============
Growth shares                6% + 2%         1.3% + 3.5%
Rows, core                   187, 100.98 um  184, 99.36 um
Planned utilization          57.75%          57.78%
Routed utilization           56.03%          58.23%
WNS at SS, routed            +36.6 ps        +49.6 ps
Worst hold (SS, FF)          +5.81 ps        +4.69 ps
Router violations            0               0
===========================  ==============  ==============

Not checked in these runs: sign-off, and the static drop, which run 002
measured next (run record 002).
