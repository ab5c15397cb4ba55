.. ---------------------------------------------------------------------------
.. 008_tile_floorplan.rst : core width set by site pairs
.. ---------------------------------------------------------------------------

=====================================
Run 008: tile core width and margins
=====================================

Run 007 routed at 57.48%, under the band of 57.5 to 58.5%, with the same
194 rows as run 005 (57.73%). The floorplan check reported:

.. code-block:: text

   FAIL utilization            0.5748, within 0.575 to 0.585

With a 2:1 core in whole rows, one row more or less moves utilization by
0.6 points, so the plan could only be 57.70% or 58.30%. The growth from the
scanned netlist to the routed cells also moved between runs, from 5.3% to
6.2% of the scanned area, mostly in hold buffers (834 to 984). Both planned
values then lie within one spread of an edge of the band.

The fix keeps the die exactly 2:1 and sets the core apart from it: the core
height is the fewest rows for which the width that gives 58% leaves side
margins of at least 1.08 um, the core width is set in pairs of sites, and the
side margins take up the rest of the die's width. The planned utilization now
lands within 0.06 points of 58%. The growth shares were set to the mean of
runs 004 and 007 (1.8% and 3.7%).

===========================  ==============  ==============
Figure                       Run 007         Run 008
===========================  ==============  ==============
Die                          106.92 x 53.46  106.92 x 53.46
                             um              um
Core                         104.76 x 52.38  104.004 x 52.38
                             um              um
Side margins                 1.080 um        1.458 um
Planned utilization          57.70%          58.01%
Routed utilization           57.48%          58.37%
WNS at SS, placed            +42.4 ps        +47.0 ps
WNS at SS, routed            +19.2 ps        +23.3 ps
Worst hold (SS, FF)          +6.99 ps        +5.36 ps
Drop VDD / VSS (estimate)    0.31% / 0.31%   0.28% / 0.30%
Router violations            0               0
===========================  ==============  ==============

The die, the pins and the views' size are those of run 005, so the top sees no
change. The core is 1.986:1.
