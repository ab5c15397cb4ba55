.. ---------------------------------------------------------------------------
.. 009_tile_floorplan.rst : pins over power straps, strap offset read wrong
.. ---------------------------------------------------------------------------

=========================================
Run 009: tile pins clear of the straps
=========================================

The floorplan moves a signal pin east past any vertical M5 strap pair below
it, so that its wire can drop straight into the core. A trial between runs
008 and 009 (a tighter track rule for the pins, the grid as in run 008) was
compared with the M5 straps of its power grid, and four pins stood within a
strap's half width and spacing of a strap: ``cfg_wdata[1]``, ``llr_out[17]``,
``llr_out[31]`` and ``sym_in[11]``, 72 to 96 nm from its centre line.
Run 008 placed its pins against the same wrong strap positions, and its pins
were not measured.

The pins stage computed the strap positions with the grid's offset taken to
the strap's edge, while the grid takes it to the first strap's centre line,
so every pair stood half a strap width (0.108 um) west of where the pins
expected it. The centring of the grid carried the same slip: the outer pairs
stood 0.342 um from the core edge in the west and 0.558 um in the east.
A second fault let a pin that snapped back onto a track beside a strap stay
there.

The fix gives the first strap's centre line as the offset, so both the grid
and the pins place the pairs 0.45 um from each core edge, and moves a
blocked pin to the first track east of the pair, comparing positions to the
nanometre. The floorplan check gained an item, ``pins_clear``, which reads
the straps from the database. On a copy of the placement with ``cfg_we``
moved over a strap and two pins swapped it reports:

.. code-block:: text

   FAIL pins_north             50 pins; faults: {sym_in[1]:order} {cfg_addr[0]:order}
   FAIL pins_clear             78 strap shapes on M5; pins over them: cfg_we
   15 passed, 2 failed

===========================  ==============  ==============
Figure                       Run 008         Run 009
===========================  ==============  ==============
Pins near a strap            not measured    0
Outer M5 pairs from the      0.342 and       0.450 and
core edge, west and east     0.558 um        0.450 um
WNS at SS, placed            +47.0 ps        +47.2 ps
WNS at SS, routed            +23.3 ps        +19.8 ps
Worst hold (SS, FF)          +5.36 ps        +7.30 ps
Routed utilization           58.37%          58.21%
Drop VDD / VSS (estimate)    0.28% / 0.30%   0.30% / 0.29%
Router violations            0               0
===========================  ==============  ==============

The die is unchanged; the LEF's pins moved, so the views were written again.
