.. ---------------------------------------------------------------------------
.. 011_top_place.rst : placement regions, unnamed logic, scan enable setup
.. ---------------------------------------------------------------------------

=========================================
Run 011: placement regions and congestion
=========================================

The first placements with the real netlist and tile abstract held each unit
in its region: the north and south bands, the west and east bands, the LLR
slot and a strip on each side of every tile. Timing after placement was met
by a wide margin, but a fresh global route of the placement overflowed at the
mouths of the channels between tile columns, in the south band (here at a
placement density of 0.55):

.. code-block:: text

   [WARNING GRT-9042] The design is not likely to route: global_route stops for
   congestion on this placement. The tightest area, (247.4, 12.5) (249.7, 14.8) um,
   asks for 503% of what detailed routing fills with ease

Two causes showed in the nets of the crowded gcells. The placer keeps every
cell that is not a member out of a region, of either type, so the repair
buffers of the south band's nets could only stand outside it, at the
channel mouths. And the netlist is flat: only registers and clock gates keep
their unit in their names, so the regions held registers alone, and all the
logic between them (the AHB-Lite read multiplexers, the broadcaster's word
selection, the snapshot inverters) was pushed out of the bands too. Raising
the south band to 16.2 um did not help (360% at the same place).

The fix has two parts. Unnamed cells join the unit to which most of their
pins connect, pass by pass (six passes, nets over 32 pins not counted), so
that each region holds its unit's logic; the bands are sized on that area.
The regions are removed once global placement has placed every unit inside
its region; repair buffers, hold cells and the clock tree then stand beside
the cells that they serve. Global placement runs with no buffering inside it.

The first placement also read -196 ps at SS on paths from ``scan_en`` into
the tiles' ``scan_en`` pins, whose view asks 376 ps of setup, at the
functional period. Neither ``scan_en`` nor ``test_mode`` switches at that
period: the functional mode holds them at 0 and shift times them at 10 ns.
The layout flow dropped their setup paths for a while; the constraints now
bound every path from the two ports by 2 ns in the flow mode (the shift
mode's budget), and the layout flow reads the constraints as they are.

The three placements compare as follows, all at a density of 0.30 and each
routed afresh by the global router without timing. The first two had the
registers alone in the regions, with the regions kept to the end and taken
away after global placement; the third is the fix.

=============================  ==============  ==============  ==============
Figure                         Kept            Taken away      Units and logic
=============================  ==============  ==============  ==============
Tightest area, fresh route     359%            435%            not read
Overflowing gcell edges        2,896           3,011           1
Cells after placement          17,093          11,672          10,959
WNS at SS, placed              +106.1 ps       +222.2 ps       +282.8 ps
=============================  ==============  ==============  ==============

The last column is run 013's placement; its global route stage later found
no gcell edge without a free track.

The placement stage of run 013 ran strict (it stops at anything dropped or
guessed) and ended by its checks of placement, supply connection, clocking
and timed endpoints: ``The run ends: pass``. Every region held 100% of its
cells after global placement (``reports/place_regions.rpt``).
