.. ---------------------------------------------------------------------------
.. 007_tile_place.rst : strict placement stages, dead scan-output drivers
.. ---------------------------------------------------------------------------

======================================
Run 007: strict runs through placement
======================================

CI runs the flow through global placement and must fail on a constraint that
matches nothing, an unconstrained endpoint, an illegal macro or an
unconnected supply. The stages from floorplan to placement now run strict:
the router stops at any constraint that matches nothing and at anything it
drops or guesses, and the placement stage ends by its checks of placement,
supplies, clocking and timed endpoints. With the SDC given one extra line
naming a port that does not exist, the floorplan stage of a scratch copy
stopped at that line. The first strict run of the real placement stopped too,
when it wrote the placed netlist: a net named ``scan_out[0]`` was not the
net of the port ``scan_out[0]``, and likewise for the other three. The router's
messages are quoted in the tools folder, in its log excerpts of the tile runs,
section 1.

The whole sign-off run of run 006's layout failed its structure check on the
same nets:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 25 s
           fail drivers: 4 nets with drivers that can fight not listed under [[allow]]
           what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The RTL ties ``scan_out`` low through a buffer behind a tie cell. Stitching
moved each port onto its chain's last QN net but left the buffer driving the
old net, named ``scan_out[0]``, which then had no load. The fix removes the
tie and the buffers that drive nothing once a scan port is released. The
strict run then ended with all its checks passing.

Limits (slew, capacitance, pulse width) are left to the stages behind the
tree: before it, each stage's gate drives all of its registers as one ideal
net, and 6,138 clock pins read a pulse-width violation that the tree removes.

===========================  ==============  ==============
Figure                       Run 006         Run 007
===========================  ==============  ==============
Cells after placement        19,402          19,377
WNS at SS, placed            +47.8 ps        +42.4 ps
WNS at SS, routed            +26.6 ps        +19.2 ps
Worst hold (SS, FF)          +5.74 ps        +6.99 ps
Routed utilization           57.72%          57.48%
Router violations            0               0
===========================  ==============  ==============

The eight cells fewer moved the placement, and the routed utilization fell
under the band of 57.5 to 58.5% (run record 008 has the cause and fix).
