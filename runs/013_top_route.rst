.. ---------------------------------------------------------------------------
.. 013_top_route.rst : SRAM pin access, extracted timing, reference run
.. ---------------------------------------------------------------------------

============================================
Run 013: routing and the top's reference run
============================================

The first detailed route of the top ended with 1,934 violations, every one
within 0.1 um of an SRAM's west edge, most of them M4 spacing to the SRAM's
own supply rails:

.. code-block:: text

   Metal Spacing  net:_03913_ net:VDD  (285.600, 76.080) - (285.625, 76.080) M4
   [('Metal Spacing', 'M4'), 1002), (('Short', 'M4'), 454), (('Lef58EolKeepOut', 'M4'), 296)

The SRAM's signal pins are 0.024 um squares at its west edge, 0.024 um from
its M4 supply rails, which are 0.096 um wide and so take 0.072 um of spacing.
The SRAMs stood on a 0.432 um grid, which put an M5 track over the pin
centres; the router reached the pins with a V4 via whose M4 pad (0.046 um
long) passes the pin eastwards, into the rails' spacing. The trials below
each end with a detailed route of the top as it then stood.

===============================================  ===================
Trial                                            Violations
===============================================  ===================
SRAMs on the 0.432 um grid                       1,934
M4 blockage between the pins and the SRAM's own  5,670
Vias kept inside pins on M4                      2,002
SRAM x on 0.024 um plus a multiple of 0.048 um   26 (8 at best)
As above, and cells kept 3.24 um off the pins    0
===============================================  ===================

With an M5 track half a pin west of the edge the via pad ends inside the pin;
the last few markers went once cells were kept off the first 3.24 um west of
each SRAM. The route stage also runs the router's own mending of markers and
a fresh check of the whole layout; both found none.

The final stage first read hold as -35 ps at SS and -27 ps at FF on paths
from ``scan_in`` into the tiles, where the repair on extracted wires had seen
+9.8 ps. One extraction annotates the first corner alone; the FF corner had
no wire load. The SPEF is now read back into each corner, and the final
figures agree with the repair's.

Run 013 is the reference run: ``make sdm_top-layout`` (66 s on 4 threads
from the floorplan to the GDS, 1.26 GB at most, in detailed routing), from
the synthesized netlist of 23:43 UTC (8,273 standard cells) and
the tile views of tile run 009. Its stages gave the following.

=============  ==========  ======  ==========  ==========  ===========  =======
Stage          WNS at SS   TNS     Worst hold  Overflow    Violations   Cells
=============  ==========  ======  ==========  ==========  ===========  =======
Placed         +282.8 ps   0       -7.1 ps     -           -            10,959
Clock tree     +136.2 ps   0       +7.2 ps     -           -            14,878
Global route   +104.9 ps   0       +5.8 ps     0           -            21,168
Final          +116.8 ps   0       +10.6 ps    -           0            21,344
=============  ==========  ======  ==========  ==========  ===========  =======

Hold at placement is before any hold repair. Overflow counts gcell edges
with no free track: the router judged the placement routable, and two edges
beside SRAM pins went one track into its 15% reserve. The final cell area
is 3,014.4 um², SLVT 3.0% of the cells.

Checks on run 013:

1. ``scripts/check_channels.tcl`` on the placed checkpoint: 11 of 11 items
   passed.
2. ``scripts/check_pass_through.tcl`` on the final checkpoint: 7 of 7 items
   passed, the least M7 share of a bus wire 0.986. With the share raised to
   0.999 it failed (446 wires under it), and on the clock-tree checkpoint,
   which has no routes, it failed its routed items.
3. ``scripts/check_floorplan.tcl`` (shared) on the placed checkpoint: 13
   items passed; pins_east (the east pins are on M6, the check takes one pin
   layer) and pins_listed (no typed order for the south and west edges)
   failed, and wait for the check's owner.
4. ``signoff run signoff/sdm_top.toml --early build/sdm_top/place.def``:
   lock, placement, constrained, exceptions and sdc passed (SIGNOFF PARTIAL,
   34 s).
5. Static drop, estimated by the router's analysis on the final layout at
   the typical corner, tiles at 14.43 mW each (the tile's own sign-off
   power), SRAMs at 3 mW each, the top's cells at their default activity,
   148 mW in all, fed at the top's M7 straps: 4.98 mV (0.71%) on ``VDD`` and
   3.64 mV (0.52%) on ``VSS``. The script was a scratch file; its commands
   are ``set_pdnsim_inst_power`` for each tile and SRAM, then
   ``analyze_power_grid -net VDD -source_type STRAPS`` and the same on
   ``VSS``.

Not run: a whole sign-off of the top, and sign-off's timing, clock and drop
checks on their own. The GDS was streamed but
not checked by any DRC deck here.
