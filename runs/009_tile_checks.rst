.. ---------------------------------------------------------------------------
.. 009_tile_checks.rst : tile layout checks, passing and on bad inputs
.. ---------------------------------------------------------------------------

===========================
Run 009: tile layout checks
===========================

The layout's own checks ran on run 009, and each was run once on a damaged
copy of the layout to see it fail. The damaged copies were made by scratch
commands outside the repository and are not kept.

1. ``make sdm_tile-check-floorplan`` on the placed database: 17 passed,
   0 failed (die 2.0000:1, utilization 55.96% before the tree and 58.01%
   planned, no cell in the margins, no macro, 50 north and 55 south pins in
   order on M5 and clear of the M5 straps, ``clk_core`` 0.312 um from the
   centre, supply pins on M6, layers within M1 to M6, four chains traced from
   ``scan_in[k]`` to ``scan_out[k]`` with 868 flops each, every scan flop on a
   chain and enabled by ``scan_en``, chain file equal to the trace). On the
   routed database: 17 passed, utilization 58.21%. On a copy of the placement
   with ``sym_in[0]`` and ``sym_in[1]`` swapped and ``cfg_we`` moved over a
   strap:

   .. code-block:: text

      FAIL pins_north             50 pins; faults: {sym_in[1]:order} {cfg_addr[0]:order}
      FAIL pins_clear             78 strap shapes on M5; pins over them: cfg_we
      15 passed, 2 failed

2. ``make sdm_tile-check-bitslice`` on the routed database: 1,728 of 1,728
   registers within 2 um, largest displacement 0 um. On a copy with the first
   100 registers of the sites file (T2 X) moved 3 um east:

   .. code-block:: text

      bit-slice registers within 2.0 um of their sites: 1628 of 1728 (94.21%), 0 missing, largest displacement 3.000 um
      0 passed, 1 failed

3. ``make sdm_tile-check-scan`` (the routed netlist in the simulator, cells
   modelled from the typical Liberty, 512 bits a chain at the 10 ns shift
   clock): 4 passed, 0 failed. On a copy of the netlist with the SI pin of
   ``u_metric.metric_x[1][5]`` (link 300 of chain 1) tied to 0:

   .. code-block:: text

      chain 1: 868 flops, inversion 0, 512 bits checked, 269 errors
      3 passed, 1 failed

   All four chains of run 009 have even parity, so this run does not exercise
   an inverted chain. Runs 002 and 003 (chains of 780 and 781 flops, two of
   them odd) did, and passed.

4. ``signoff run signoff/sdm_tile.toml --early build/sdm_tile/place.def``:
   lock, placement (taps), constrained (19 items), exceptions and sdc
   (20 items) pass, and the verdict is SIGNOFF PARTIAL, exit 0.

5. The strict stages (run record 007) stop on a constraint that matches
   nothing.

6. ``signoff run signoff/sdm_tile.toml --only slack,clocks,electrical -j 4
   --out build/sdm_tile/signoff_timing`` on the routed layout (sign-off's own
   extraction, both modes, SS, TT and FF): slack 30 of 30, electrical 13 of
   13 and clocks 10 of 10 items pass, and the verdict is SIGNOFF PARTIAL, exit 0.

   .. code-block:: text

      figures: period_ns=0.92593 setup_slack_ns=0.032834 hold_slack_ns=0.007021

   Its clock figures: latency 181.9 ps at SS, skew 12.6 ps, port skew 7.3 ps,
   clock slew 26.9 ps. The flow's own reading on extracted wires was +19.8 ps
   of setup and +7.30 ps of hold.

7. A whole ``signoff run signoff/sdm_tile.toml`` of run 006's layout
   (23:22 to 23:27 UTC) passed 25 checks, among them
   placement, grid, routing, drc, lvs, power, ir, slack and clocks. It failed
   structure on the scan outputs, which run 007 fixed (run record 007), rtl
   (registers of the synthesis netlist) and record.

A whole sign-off of run 009 was not run.
