.. ---------------------------------------------------------------------------
.. 004_tile_floorplan.rst : METRIC_W 12 netlist and the row count
.. ---------------------------------------------------------------------------

========================================
Run 004: tile outline at METRIC_W = 12
========================================

``METRIC_W`` became 12 (the width nearest 27,000 cells), and the netlist of
23:09 UTC has 18,961 cells and 3,472 flops. The bit-slice stage reads the
width from the package and placed 1,728 registers. With the growth shares of
run 002 the floorplan chose 193 rows, and the routed layout reached 58.35%,
inside the band but 0.15 points from its top.

The routed growth was measured again against the scanned netlist
(2,974.2 um²): 1.85% for ports, repair and sizing and 3.93% for the clock
tree (190 buffers, 40.8 um²) and hold buffers (968, 76.2 um²). The fix takes
these shares (1.8% and 3.9%) and picks, of the two whole row counts around
the ideal height, the one whose planned utilization lies nearer 58%. Rounding
the height had taken 193 rows where 194 lies nearer.

===========================  ==============  ==============
Figure                       Run 004         Run 005
===========================  ==============  ==============
Rows, die                    193, 106.38 um  194, 106.92 um
Planned utilization          57.81%          57.70%
Routed utilization           58.35%          57.73%
WNS at SS, placed            +43.4 ps        +47.8 ps
WNS at SS, routed            +16.5 ps        +27.9 ps
Worst hold (SS, FF)          +6.14 ps        +4.74 ps
SLVT share                   0.4%            1.0%
Drop VDD / VSS (estimate)    not run         0.28% / 0.29%
Router violations            0               0
===========================  ==============  ==============

The worst routed path of run 005 runs from a T4 class sum
(``u_combiner.class_sum_cx[5][0][0][2]``) to a T5 half minimum
(``u_trees.x_half_min[0][0][1][2]``), which is the tree stage that the
synthesis report also names as the tightest. No RTL change is asked for.
