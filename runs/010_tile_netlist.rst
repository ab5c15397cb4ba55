.. ---------------------------------------------------------------------------
.. 010_tile_netlist.rst : tile layout of the netlist with packed slot valids
.. ---------------------------------------------------------------------------

=====================================
Run 010: tile on the revised netlist
=====================================

The RTL's T4 slot valid bits became a packed vector, so that sign-off's
register matching pairs ``u_combiner.slot_valid[c]`` with slot c (the whole
sign-off run of run 006's layout had failed its rtl check on them). The
netlist of 00:14 UTC has the same 18,961 cells, 3,472 flops and 2,721.1 um²,
and the register names are unchanged, so the floorplan, pins and grid are those
of run 009. The flow ran unchanged from floorplan to finish.

All the layout's checks pass on run 010: floorplan 17 of 17 on the placed and
on the routed database, 1,728 of 1,728 bit-slice registers within 2 um, and
the flush of all four chains. Sign-off's timing groups, run on the routed
layout with ``--only slack,clocks,electrical``, pass:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  clocks       10 of 10 items passed, 152 s
   figures: period_ns=0.92593 setup_slack_ns=0.035954 hold_slack_ns=0.006919

The early sign-off run on the placed DEF passes lock, placement, constrained,
exceptions and sdc.

===========================  ==============  ==============
Figure                       Run 009         Run 010
===========================  ==============  ==============
WNS at SS, placed            +47.2 ps        +52.4 ps
WNS at SS, routed (flow)     +19.8 ps        +20.5 ps
Setup slack (sign-off)       +32.8 ps        +36.0 ps
Hold slack (sign-off)        +7.0 ps         +6.9 ps
Clock skew (sign-off)        12.6 ps         18.6 ps
Routed utilization           58.21%          58.08%
Cells, routed                20,580          20,641
SLVT share                   0.1%            2.1%
Drop VDD / VSS (estimate)    0.30% / 0.29%   0.26% / 0.26%
Router violations            0               0
Run time, floorplan to       35 s            29 s
finish
===========================  ==============  ==============

The worst routed path runs from a joint sum (``u_combiner.class_sum_m[2][0]``)
to the decision index of a T5 half tree (``u_trees.decision_index[0][2]``).

The whole sign-off run of this layout (the tile's run 2, 00:15 to 00:21 UTC)
ended in SIGNOFF PASS with 27 checks passed. Its layout figures are listed
below (``build/signoff/sdm_tile/report.json``).

===========================  ==============
Sign-off figure              Run 010
===========================  ==============
Utilization                  58.08%
Cell area                    3,141.5 um²
Power (workload)             14.48 mW
Static drop                  0.157% (1.10 mV)
Setup / hold slack           +36.0 / +6.9 ps
Clock latency, skew          177.9 ps, 18.6 ps
===========================  ==============
