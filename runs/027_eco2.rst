.. ---------------------------------------------------------------------------
.. 027_eco2.rst : ECO 2, metal-only register interface revision B
.. ---------------------------------------------------------------------------

==========================================================
Run 027: ``sdm_top_sg12_eco2``, ECO 2 on release 1.2's top
==========================================================

ECO 2 is register interface revision B (specification, section 12) made on
release 1.2's routed top with its spare gates. Every cell keeps its master
and place, fill too; only wires and vias change. The stage is
``flow/sdm_top_sg12_eco2`` (``flow/eco2.mk``): ``plan``, ``eco`` (the
patch and its route), the splice into release 1.2's DEF, and ``finish``.
Release 1.2's scripts and results are not changed. Figures are from the
working build at commit ``06793f4`` (layout identical at ``091ba28``);
the four stages took 2 to 4 s each on four threads.

1 Plan
======

The plan is read from release 1.2's final netlist and DEF by
``flow/sdm_top_sg12_eco2/plan.tcl`` (``build/sdm_top_sg12_eco2/reports/
plan_*.rpt``; excerpts ``sdm_top_sg12_eco2_plan_patch.txt``,
``sdm_top_sg12_eco2_plan_nets.txt``, ``sdm_top_sg12_eco2_paths.txt``).

1. Cones. ``hreadyout``'s D is ``INVx1 _12312_`` of ``AO32x1 _12311_``
   (net ``_08084_``, the complement of D). ``hresp``'s and
   ``data_phase_valid``'s D come from hold buffers ``hold22539`` and
   ``hold22540`` (nets ``net22522``, ``net22523``). All three cones read
   ``AND4x1 _12249_`` (net ``_08022_``): ``hsel``, ``hready``,
   ``htrans[1]`` and the fabric reset released (``net20859``, from
   ``u_reset.u_reset_sync_fab.reset_stage2``). ``hrdata[0]`` is
   ``NOR2x2 _08235_(_04862_, _04863_)``, ``hrdata[1]`` is
   ``OA21x2 _08291_(_04915_, _04918_, read)``; each drives its port
   buffer.
2. Released nets reused: the port nets of ``haddr[7]``, ``haddr[6]``,
   ``haddr[2]`` and ``hwrite``; ``_06786_`` (``haddr[5:3] == 0``, one
   ``NOR2x1``); ``_08022_``; ``_08084_``; ``net22522``, ``net22523``;
   ``port_net17621``, the ID read (``rd & index == 0``, the ``AND3x1``
   that drives ``hrdata`` bits 10, 11, 14 and up, where only ID has ones);
   ``_04862_`` and ``_04915_``. Each lay on M2 to M4 only, so rerouting
   them leaves M5 to M7 as released (the stage stops on a touched net with
   wire above M4).
3. Reset term. The ID-write term is ANDed with ``_08022_``, which carries
   the fabric reset: in reset it is 0, so ``hreadyout``, ``hresp`` and
   ``data_phase_valid`` keep their reset values 1, 0 and 0.
4. The patch (``flow/sdm_top_sg12_eco2/patch.txt``), 15 gates:

   ================  ==========================  =====================================================
   group             gates                       function
   ================  ==========================  =====================================================
   ``ahb_0`` (6)     ``_0``, ``_3``, ``_2``,     ``id_error = haddr[7:2] == 0 & hwrite & accepted``,
                     ``_1``, ``_4``, ``_7``      ending in the ``OA22x2`` ``_7``
   ``format_sync``   ``_8`` (``BUFx2``)          repeater of ``id_error`` half way to ``ahb_1``
   (1)
   ``ahb_1`` (8)     ``_1`` (``NAND2``, inputs   ``id_ok``; ``hreadyout`` D = NOR2(``_08084_``,
                     joined), ``_2``, ``_7``,    ``id_error``); ``data_phase_valid`` D = D and
                     ``_5``, ``_0``, ``_3``,     ``id_ok``; ``hresp`` D = NAND2(not D, ``id_ok``);
                     ``_4``, ``_6``              ``hrdata[0]`` and ``[1]`` through their last gate
   ================  ==========================  =====================================================

   Sites: ``ahb_0`` x 136.512 to 137.808 um, ``format_sync_8`` at
   (194.724, 4.050), ``ahb_1`` x 233.334 to 234.684 um, all in the south
   band. An ``OA22`` with its inputs in pairs is an AND2, an ``AO22`` so
   wired an OR2.
5. Nets: 33, of which 15 new, 8 joined (a spare input added) and 10 cut
   (a pin left): ``_08085_`` (``hreadyout``'s old D net, now the lone
   output of ``_12312_``, which stays in place), ``net22522``,
   ``net22523``, ``_04862_``, ``_04915_`` and five spare tie nets. The
   longest new nets, by half perimeter, are ``eco2_valid_d`` (58.6 um),
   ``eco2_id_error`` (57.9 um) and ``eco2_hresp_d`` (56.6 um); no new net
   reaches 80 um.
6. Slack on placement estimates (``estimate_parasitics -placement``),
   before and after the edit, in ps: ``hreadyout`` setup 799.7 to 607.8,
   hold 16.6 to 90.0; ``hresp`` 783.9 to 569.0 and 13.4 to 77.1;
   ``data_phase_valid`` 852.7 to 589.5 and 14.3 to 74.2; ``hrdata[0]``
   593.9 to 444.3 and 76.3 to 76.4; ``hrdata[1]`` 584.2 to 422.6 and 84.1
   to 84.1. The new input paths meet hold at FF by their own gates and
   wire; no delay cell is needed.

2 Route trials and the plan's changes
=====================================

``eco.tcl`` reads release 1.2's DEF, applies the patch, makes every other
net special with its shapes (18,974 nets, 369,287 boxes), routes the ECO's
nets on M2 to M4 with pin access on M1, and judges their wires.
``scripts/eco2/splice_def.py`` puts their NETS entries into release 1.2's
DEF and checks that cells, pins and every other net are as released. The
finish stage builds the final database from release 1.2's own database
with the patch and the scratch session's wires, so that its object order,
and with it the abstract, is release 1.2's; its DEF equals the spliced one
byte for byte. Four plan changes came out of the trials:

1. ``XOR2x1`` of ``ahb_1`` for ``hrdata[0]``: no pin access for its output
   (DRT-0073), since held wires of neighbours cross it. Replaced by a
   ``NOR2x1`` and an ``INVx2``.
2. ``OA22``/``AO22`` with interleaved inputs (A1 = B1, A2 = B2): end-of-line
   knots on M2 (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``) between
   the two nets' pins, 6 markers after three router calls. Rewired to the
   pair forms: 3 markers.
3. ``AO22x1`` of ``ahb_0`` for ``hresp``: its knot stayed between A2 and B2.
   ``hresp`` moved to ``ahb_1`` as NAND2(not D, not ID write): 0 markers.
4. Sign-off's ``electrical`` failed on the first layout: ``eco2_id_error``
   and ``eco2_id_ok``, each 126 to 137 um from ``ahb_0`` to ``ahb_1``,
   reached 0.336 and 0.323 ns of slew at SS against 0.32 ns. The two
   groups hold no gate half way, so the term crosses once through the
   ``BUFx2`` of ``format_sync`` (x 189 to 201 um) and its complement is
   made in ``ahb_1``. The check then passed.

3 Result against the plan
=========================

1. Wires (``sdm_top_sg12_eco2_wires.txt``): 33 nets, 1,222.8 um in all, on
   M2 to M4 and V1 to V3 (M1 at pin access); the longest is
   ``port_net17621`` (81.6 um), the longest new one ``eco2_valid_d`` (80.5
   um, ``OA22x2``). No net passes 100 um. On nets of over 5 um, routed
   length runs 5 to 45% over the plan's half perimeters.
2. Slack on extracted wires (``finish.tcl``; excerpt
   ``sdm_top_sg12_eco2_paths.txt``), release 1.2 to ECO 2, in ps:

   ===================  ===============  ===============
   endpoint             setup SS         hold FF
   ===================  ===============  ===============
   ``hreadyout`` D      833.2 to 482.7   21.3 to 143.6
   ``hresp`` D          816.8 to 476.9   18.7 to 116.4
   ``data_phase_valid`` 890.0 to 507.6   19.8 to 125.1
   ``hrdata[0]``        534.3 to 265.1   85.7 to 84.3
   ``hrdata[1]``        525.8 to 256.4   91.9 to 90.7
   ===================  ===============  ===============

   The plan's estimates were 117 to 190 ps more optimistic on setup; every
   changed path keeps over 256 ps at SS in the 2.5 ns ``clk_fab``.
3. Sign-off (``--only`` every group but coverage, mutants, gatesim,
   macros, drc, rebuilt and levels; excerpt
   ``sdm_top_sg12_eco2_run1.txt``): 25 groups passed, setup +47.414 ps,
   hold +6.233 ps, 201.52 mW. ``frozen`` held ports, base layers, pins,
   pin order and outline, and all 13 routing layers with the 33 nets under
   ``except``: ``cells_added``, ``cells_removed``, ``cells_moved`` and
   ``cells_resized`` 0, ``nets_rerouted`` 33, the plan's list. ``equiv``
   proved the final netlist equal to the resynthesised ECO 2 RTL, and
   ``faults`` saw the OKAY fault fail ``id_rev``.
4. Changed masks (``make eco2-check-masks``; excerpt
   ``sdm_top_sg12_eco2_masks.txt``): M1, V1, M2, V2, M3, V3, M4; every base
   layer and M5 to M7, V4 to V6 identical; every child cell equal. The
   check fails on a moved cell and on an M5 shape
   (``tests/run_mask_check.sh``, 13 cases).
5. Spares (``sdm_top_sg12_eco2_spares.txt``): 15 used (``ahb_0`` 6,
   ``ahb_1`` 8, ``format_sync`` 1), 165 free, 0 changed. The spare check
   passed with the used list, and refused a used gate left out of the list
   and one still tied.
6. The top's LEF abstract equals release 1.2's byte for byte; scan flush
   of the ECO netlist with release 1.2's chains and the four-state reset
   check of the ECO 2 RTL passed.
7. DRC. Eleven of the top's 800 windows hold a changed wire or a used
   spare: row 0, columns 13 to 23 (``scripts/eco2/eco_windows.py``).
   Seeded draws ``--seed 1`` to ``4`` (``-j 4``, two side by side, 1,431
   to 2,157 s each) each checked all eleven (excerpt
   ``sdm_top_sg12_eco2_drc_windows.txt``); a draw took the south row far
   more often than one in five (29 of its 40 windows in draw 1). Each draw
   passed ``drc``: no marker beyond the rules that stock blocks break. The
   window of ``format_sync_8`` was read back from its file (x 187.6 to
   197.8 um, y 0.5 to 8.9 um) to confirm the mapping; with no draw given,
   the script reports 0 of 11 and exits 1.

4 Weaknesses
============

- Free spares are not kept free of other wires: release 1.2's router ran
  neighbours' wires over them, which shut the output of ``ahb_1``'s
  ``XOR2x1`` in. A spare's pins can be checked for access only by routing
  to them, as here.
- Routed length is not bounded by the plan: the router's detours round the
  held wiring of the band came to 45% on ``_08084_``.
- The DRC draws are sign-off's own sampling; windows outside the eleven
  are judged only as far as the draws and the release run reach them.

The architecture plan put the change at about 19 gates of ``ahb_0`` and
``ahb_1``; the reuse of ``_06786_``, ``_08022_`` and ``port_net17621`` made
15 enough, one of them from ``format_sync``.
