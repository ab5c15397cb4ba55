.. ---------------------------------------------------------------------------
.. design_review.rst : Rigaudon-SDM design review findings
.. ---------------------------------------------------------------------------

==========================
Rigaudon-SDM design review
==========================

This record holds the faults found in the plan, each with its failing
case, its severity, the fix and the test or run that shows the fix holds.
Rows DR-1 to DR-8 are the findings of the Rigaudon-SDM design review. Rows R-1
and R-2 were found later by reading the plan, and row R-3 by the flat clock
report of the layout. Row E-1 is the change made as ECO 1. Rows DR-9 and DR-10
are findings of the review of the 1.2 GHz speed grade's plan. Row DR-11 is
the finding of the review of ECO 2's plan, and row E-2 is the change made
as ECO 2. Rows DR-12 to DR-16 are findings of the review of the plan of
release 1.4, the speed grade's top implemented anew. Rows DR-17 to DR-21
are findings of the review of the plan of release 1.5, the block's
crosstalk analysis and the speed grade's top laid out anew for signal
integrity. Section numbers
refer to the Rigaudon-SDM specification (spec), whose section 10 repeats each
row's fix, test and state as the review table, and to the Rigaudon-SDM
interface (interface). A state stays open until a named run shows the fix.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 12 26 8 22 24 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1 LLRs split across SRAMs
     - Slices cut every 56 bits put LLRs 9, 18, 37 and 46 across two SRAMs,
       which the interleaved read takes from different frame words. With +31
       in one word and -32 in the word 11 rows on, the pins show -29, which no
       symbol produced.
     - High
     - Slices on LLR boundaries, 10, 10, 9, 9, 9 and 9 LLRs, and ``llr_out``
       joined in the same LLR order (spec 4.3, interface 7.2).
     - Top testbench runs ``workload``, ``apply``, ``frames`` and
       ``reset``, every ``llr_out`` LLR of 279 full frames of random and tie
       data against the bench reference, slice by slice in the read order.
       The slice map is also in the model's ``BufferOrder`` tests.
     - Shown 2026-12-23 by ``make test-top``, sign-off's bench check and
       ``make test-model`` (Rigaudon-SDM verification, section 2.1)
   * - DR-2 Pair table read after T4
     - With one active pair table loaded as the token reaches T4, the two
       symbols ahead of the token finish their trees and decision under the
       new table. A slot is lost from the minima, or iX* comes from another
       subset.
     - High
     - T4 registers each slot's valid bit and selected {iX, iY}. Only the
       logic ahead of T4 reads the pair table (spec 3.2, 3.3).
     - Tile testbench run ``apply_traffic``, 60 applies under full-rate
       traffic between formats that differ in valid slots, subset choices
       and shift, every symbol against the model under its own format. Top
       run ``apply``, 17 applies under traffic. Model test
       ``test_pair_switch_at_token``.
     - Shown 2026-12-23 by ``make test-tile``, ``make test-top`` and
       ``make test-model`` (Rigaudon-SDM verification, section 2.1)
   * - DR-3 Clock gates drop the format broadcast
     - A format written and applied with ``sym_vld`` low never loads when the
       cfg port and token registers sit behind a valid-enabled gate, so every
       symbol decodes to label 0 with LLRs 0. A valid register gated by its
       own incoming valid never returns to 0, so ``dec_vld`` stays high after
       the stream stops.
     - High
     - Valids, token and cfg port registers are never gated. Each stage's
       data registers are gated by the valid that enters the stage (spec
       3.4).
     - Tile testbench run ``cfg_idle``, three formats configured and
       applied with ``sym_vld`` low, then a burst, then silence, with the
       valids checked in every cycle. Model test
       ``test_apply_without_symbols``.
     - Shown 2026-12-23 by ``make test-tile`` and ``make test-model``
       (Rigaudon-SDM verification, section 2.1)
   * - DR-4 One acknowledge for two events
     - BUSY cleared on the snapshot acknowledge lets a second APPLY reload the
       snapshot while the broadcaster is at word 15. The tiles take words 0 to
       15 of format A and 16 to 40 of format B.
     - High
     - A separate done toggle, through its own synchroniser, clears BUSY once
       the token has left every tile's T7 (spec 4.4, 4.5).
     - Top testbench run ``apply``, back-to-back APPLYs with different
       formats, polled and unpolled, APPLY while BUSY and format writes in
       the snapshot wait. Every symbol must match one format in all eight
       lanes, and the old one never after the new.
     - Shown 2026-12-23 by ``make test-top`` and sign-off's bench check
       (Rigaudon-SDM verification, section 2.1)
   * - DR-5 Synchronous reset behind closed clock gates
     - From a random start state, format copies and valids behind gates
       opened only by write, load or valid enables keep their random values
       through reset, and the outputs after reset follow a random pair table.
     - High
     - Every gate whose registers carry a reset also opens while reset is
       asserted (spec 3.4).
     - Gate-level simulation in sign-off from random and all-ones start
       states. RTL runs of both benches from random start states (52 runs),
       every run from an all-ones start in sign-off's mutant check, and the
       four-state reset run (``make xcheck``, and its copies for ECO 1, the
       speed grade and ECO 2), which passes only a run that ends in BENCH
       PASS with no control output unknown after reset. Outputs after reset
       equal the model's under the reset format.
     - Closed. RTL runs from random starts shown 2026-12-23 (Rigaudon-SDM
       verification, section 3.1); the four four-state runs end in BENCH
       PASS with 0 unknown control cycles on 2026-12-25 (section 3.2).
       Sign-off gatesim, from three random starts and all ones on the
       synthesized and final netlists, passes in run 3 of both levels.
   * - DR-6 AHB-Lite ERROR decided from write data
     - An ERROR for APPLY while BUSY decided from ``hwdata`` must begin in
       the same data-phase cycle, which leaves 2,500 - 1,250 - 1,250 - 28 =
       -28 ps for the logic.
     - High
     - APPLY has its own address, and every response is decided from the
       registered address phase and state (interface 5).
     - Top testbench runs ``ahb``, ``apply`` and ``reset``, the AHB-Lite
       sequences with their ERROR and wait cases (530 OKAY and 149 ERROR
       responses in ``ahb``). Sign-off timing, the ``h*`` port budgets met
       at SS.
     - Closed. Bench part shown 2026-12-23 by ``make test-top``
       (Rigaudon-SDM verification, section 2.1). The ``h*`` budgets are met
       at SS and FF in top sign-off runs 2 and 3.
   * - DR-7 T1 too deep for the clock
     - Subtract, square and carry-propagate add in T1 estimate at 896 ps
       against about 755 ps for logic at SS. SLVT for the 7,000 cells of the
       array would use nearly all of the 28% share.
     - High
     - T1 registers \|d\| (6 bits). T2 forms \|dI\|² + \|dQ\|² as one folded
       array, then shifts and saturates (spec 3.2).
     - Placed slow-corner timing of the tile within 5% of the period, and the
       SLVT share at most 28%.
     - Closed. Tile placed at +52.4 ps (layout run 010); tile sign-off run 2 setup +36.0 ps at SS; SLVT 2.1% of cells (``scripts/check_cells.py``).
   * - DR-8 IR limit given whole to the top
     - The top's drop ends at the tiles' M6 pins and the tile's own drop adds
       to it. 2.8% in the top and 0.5% in a tile make 3.3% at a cell.
     - High
     - The 3% per rail is shared, at most 2.4% in the top and 0.6% in a tile,
       in their limits (spec 6.4).
     - Sign-off static IR drop at both levels.
     - Closed. Sign-off ir with power at TT: tile 0.157% (run 2), top 1.07% (run 2), each fed at its own pins. Release 1.4 at SS, 0.63 V: tile 0.171%, top 1.397% (``make ir-ss``, run record 037).
   * - R-1 Valid cycles outside a frame undefined
     - The first accepted symbol is valid cycle 20 of the equalizer's frame.
       Read as "a frame is 64 valid cycles", the buffer counts a frame from
       that cycle, and the correct ``sym_sof`` 44 valid cycles later falls
       inside it and sets FRAME_ERR on a good stream.
     - Medium
     - Only a valid cycle with ``sym_sof`` starts a frame. Other valid cycles
       outside a frame are not stored and set no error (interface
       7.1).
     - Top testbench run ``frames``, 100 valid cycles before any
       ``sym_sof`` and a ``sym_sof`` with ``sym_vld`` low. FRAME_ERR reads
       0, and the full frames that follow read back. Model test
       ``test_stream_joined_mid_frame``.
     - Shown 2026-12-23 by ``make test-top`` and ``make test-model``
       (Rigaudon-SDM verification, section 2.1)
   * - R-2 Bit-slice placement left out the T3 minima
     - The T3 minima lie inside the metric and class-sum pipeline, between
       T2 and T4, so the 95% criterion counts them. With sites for T2 and T4
       alone, only 1,040 of the 1,440 registers can lie near a site (72%).
     - High
     - The 400 T3 registers get sites in columns by polarization, subset and
       bit, and the report counts them (spec 6.2).
     - Bit-slice report after routing, at least 1,368 of 1,440 registers
       within 2 um of their sites.
     - Closed. At ``METRIC_W`` = 12, 1,728 of 1,728 registers (480 of them T3) within 2 um after routing (``make sdm_tile-check-bitslice``, tile run 010).
   * - R-3 Boundary registers clocked over 30 ps from their tile's mean
     - The tile's output budget (110 ps, -45 ps) counts from the tile's mean
       register arrival and assumes the capturing top register within 30 ps
       of it. On top layout run 015, flat at SS, ``u_lane6.u_return.r11_valid``
       captured ``u_tile6``'s decision valid 36.65 ps before that tile's mean,
       so the tile's budgets no longer bounded that path; two more registers
       lay beyond 30 ps. The paths still passed with 479.67 ps of setup.
     - Medium
     - The tiles' leaf buffers are trimmed on the routed layout to the middle
       of their boundary registers, and a boundary register over 15 ps from
       its tile's mean moves to a nearer leaf or gets a delay buffer (spec 7).
     - Clock report at SS, TT and FF on both parasitics sets, which fails
       beyond 30 ps; flat timing of the whole block.
     - Closed. At most 23.61 ps (SS), 19.43 ps (TT), 17.12 ps (FF), flat on
       sign-off's parasitics (run 019).
   * - E-1 LLR of -32 on ``llr_out``
     - Release 1.0 clamps the negative LLRs at -32. At LLR_SHIFT 0 the
       worked example's bit 4 (D1 - D0 = -32) leaves the tile as -32
       (100000), which has no 6-bit sign-and-magnitude code.
     - Medium
     - The symmetric saturation of ECO 1 in ``sdm_tile_llr_round``, in each
       of the seven LLRs (spec 2.6, interface 2.1). The top carries the
       LLRs unchanged.
     - ECO 1 tile testbench run ``llr_bound``: the worked example at
       LLR_SHIFT 0, and a format that drives all seven LLRs to -31 at
       LLR_SHIFT 0 to 5 and the three class LLRs at 6 and 7, 36 results
       with hand-derived ``llr_out``. Every run of both ECO 1 testbenches
       fails on 100000 in ``llr_out``. The ECO 1 tile fault
       ``eco1_fault_bound`` puts the bound back at -32 and must fail
       ``llr_bound``. Model tests ``SymmetricBound``.
     - Closed. ECO 1 sign-off runs 1 and release run R4 passed at both
       levels, the tile's fault caught by ``llr_bound`` (runs 022 and 023);
       ``make eco1-test-model`` passed
   * - DR-9 Tile area at the drop-in outline
     - The drop-in pins the tile core at 104.004 x 52.380 um (5,447.7 um2).
       At the 58% utilization, cells and taps may total about 3,187 um2
       after routing, about 20 um2 above release 1.1. Spare cells at 1% of
       the tile's cells (about 207, 22.6 um2) would fill that room alone,
       and a floorplan that sizes the core from the new netlist would grow
       the tile and so the top.
     - High
     - The speed grade's floorplan takes release 1.1's die and core; the
       tile carries no spare cells, the top does; closure is area-neutral
       first and every added cell counts; the die-area goals of both levels
       have a minimum as well as a maximum (spec 11.3, 11.4).
     - The project's floorplan check on the routed sg12 tile
       (``make sdm_tile_sg12-check-floorplan-finish``), which holds cells
       and taps within 57.5% to 58.5% of the core; ``die_area_um2`` within
       its goal at both levels; the LEF abstracts of both levels equal to
       release 1.1's.
     - Closed. Tile run 2 of run 024: 58.09% (run 1, synthesized at medium
       effort, had 58.95% and failed); sg12 sign-off runs 1 passed
       ``goals`` at both levels (5,715.9 and 78,123 um2); both LEF abstracts
       equal release 1.1's byte for byte
   * - DR-10 Port budgets scaled with the period
     - Scaling sym in, dec out, llr out and tx in and out by 1.08/1.2 takes
       42 to 50 ps from each neighbour's outside path, which does not shrink
       with the period, and eases the requirements' figures.
     - Medium
     - The speed grade keeps 420, 460, 370 and 500 ps and 1.25 ns; only
       ``clk_core`` and the crossing bound change (spec 11.2).
     - Release 1.1's top retimed at 833.333 ps with those budgets (run 024,
       section 1.2); sign-off timing of ``sdm_top_sg12`` in both modes, and
       the flat timing of the pair.
     - Closed. Release 1.1's top kept +27.52 ps at 833.333 ps (run 024);
       ``sdm_top_sg12`` sign-off run 1 passed ``slack`` and ``sdc`` with the
       requirements' budgets, setup +44.967 ps, hold +6.233 ps (run 025)
   * - DR-11 Metal-only route moves other wiring
     - The stock metal-only round (reconnect the spares, remove the touched
       nets' wires, incremental global route, detailed route) lets the
       router move neighbouring wires and clock trunks. A FIXED wire type
       and ``dont_touch`` do not stop it. The new nets run about 100 um
       along the south band between ``ahb_0`` (x 132.6 to 144.7 um) and
       ``ahb_1`` (x 229.4 to 241.5 um), past the ``clk_core`` entry, stage
       B and the synchronisers, where release 1.2 keeps +6.23 ps of hold at
       FF. A few ps of moved clock or neighbour wire fail ``slack``, a moved
       shape on M5 to M7 fails ``frozen``, and a ``[frozen]`` that holds
       only M5 to M7 lets moved M1 to M4 wiring of other nets pass unseen.
       The first draft also gave a wrong reason for hold: the AHB-Lite
       inputs carry no port hold cells.
     - High
     - Only the ECO's own nets are routed, in a scratch session from
       release 1.2's final DEF in which every other net is special with its
       shapes, and the new wiring is spliced in. ``[frozen]`` holds every
       routing layer with the ECO's nets under ``except``;
       ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` are 0 and ``nets_rerouted`` equals the ECO's net
       list. The new input paths meet FF hold by their own gates and wire,
       and long nets are driven by ``INVx2``, ``BUFx2`` or ``OA22x2``
       spares (spec 12.2).
     - Sign-off ``frozen`` and ``slack`` of ``sdm_top_sg12_eco2``, and the
       list of changed masks from a layer-by-layer comparison of the GDS
       with release 1.2's.
     - Closed. ``frozen`` passed on all 13 routing layers with the 33 ECO
       nets excepted, ``cells_added``, ``cells_removed``, ``cells_moved``
       and ``cells_resized`` 0, ``nets_rerouted`` 33; ``slack`` passed,
       setup +47.414 ps, hold +6.233 ps; masks M1, V1, M2, V2, M3, V3, M4
       changed, every other layer as released (run 027)
   * - E-2 Register interface revision B
     - Revision B is asked for on release 1.2's masks: ID reads
       32'h5344_4D02 and a write to ID gets ERROR. Releases 1.0 to 1.2 read
       32'h5344_4D01 and answer a write to ID with OKAY.
     - Change
     - ``ID_VALUE`` 32'h5344_4D02. A write to ID is decoded in the address
       phase and joins the illegal-transfer condition, so ``hreadyout``,
       ``hresp`` and the data-phase valid follow it (spec 12.1, interface
       4.1 and 5.2). Made metal-only from the top's spare cells (spec
       12.2).
     - ECO 2 top testbench run ``id_rev``: a read of ID, a write to ID
       alone, back to back behind a write, a read and another write to ID,
       as SEQ, in the snapshot wait, behind three kinds of ERROR, in 240
       random transfers and around a reset, with both ERROR cycles and
       every register read back checked. The register model of every run
       expects ERROR for a word write to 0x000 and reads 32'h5344_4D02.
       The fault ``eco2_fault_id_okay`` puts the OKAY back and must fail
       ``id_rev``. Equivalence of the final netlist with the resynthesised
       ECO 2 RTL.
     - Closed. Bench runs (7 of 7), coverage (544 of 544 lines, 146 of
       146 branches) and mutants (28 of 30, 20 of 20) by sign-off's function
       checks (Rigaudon-SDM verification, section 6.2); sign-off's
       ``faults`` saw the OKAY fault fail ``id_rev``, and ``equiv`` proved
       the final netlist equal to the resynthesised ECO 2 RTL (run 027)
   * - DR-12 Earlier taps cannot replace the input port hold cells
     - Sign-off holds every port register within 41.67 ps (5% of 833.333
       ps) of the mean clock arrival at every corner, and release 1.2 uses
       23.2 ps of it at SS (run 025). At ``tx_in[263]`` hold at FF asks for
       the data 43.7 ps after the reference: 8 ps of uncertainty, 5.0 ps of
       hold time and 30.7 ps between the two clock arrivals, about 20 ps of
       it derate (top layout run 015). With the flow's 5 ps hold margin,
       less 10 to 14 ps of driver and wire, an earlier tap must clock the
       register 23 to 27 ps before the mean at FF, 37 to 44 ps at SS, where
       the clock delay is 1.60 times that at FF, and about 49 ps at the late
       north-east leaf (``tx_in[426]`` to ``tx_in[447]``), beyond 41.67 ps.
       Moving about 640 of the 3,460 ``clk_core`` registers also drags the
       mean and pushes the output port registers later. The first draft's
       150 hold cells behind input ports cannot be reached that way.
     - High
     - The offset of the input port registers from the mean is planned at
       SS, TT and FF, with the mean's own shift and a guard of at least
       5 ps under 41.67 ps. The rest of the need is met by delay in the port
       wire, and only then by hold cells, each counted. The target is at
       most half of release 1.3's measured count (spec 13.2, 13.3).
     - Sign-off ``clocks`` and ``slack`` of ``sdm_top_sg12_r2`` at SS and
       FF, ``sdm_top_sg12_r2`` sign-off run 2 (run record 030). The hold
       cells behind input ports of release 1.3 and of the new top,
       classification tables, run record 029.
     - Open: 1,344 hold cells behind input ports against the target of 697 after three attempts (one ``HB4xp67`` a port, earlier taps, port wires; run record 030, section 2); the taps move the need into the next stage
   * - DR-13 The named means do not reach the first draft's power goal
     - The first draft set ``power_mw`` at most 199.5 mW, 2.02 mW under
       release 1.3's 201.52 mW (run 027). From the kit's TT Liberty a port
       hold cell draws about 0.3 uW on random symbols at 1.2 GHz, so the
       1,470 or so behind input ports are worth at most 0.5 mW, and about
       2,100 fewer repair buffers 0.5 to 0.9 mW: 0.9 to 1.4 mW in all
       (estimates).
     - Medium
     - The goal is ``power_mw`` at most 200.5 mW, 1 mW under release 1.3.
       Release 1.3's power is measured by group first, and the clock tree
       is a means, its buffers sized from its measured power (spec 13.2,
       13.3).
     - Sign-off ``power`` and ``goals`` of ``sdm_top_sg12_r2``,
       ``sdm_top_sg12_r2`` sign-off run 2 (run record 030). Power by group
       of release 1.3 and of the new top, classification tables, run
       record 029.
     - Closed for the goal: 200.38 mW (sign-off run 2, run record 030), by the repair buffers; the clock tree was not sized from its power (one trial, not kept), an open item
   * - DR-14 Spare flops refused, off the chains, on the wrong clock
     - A flop marked ``set_dont_touch`` before the tree is built stops the
       tree builder, which is why release 1.2 has no spare flop. With SI
       and SE tied, a spare flop lies on no chain, against full scan.
       ``ahb_0`` and ``ahb_1`` serve the ``clk_fab`` slave, where a
       ``clk_core`` flop would make an unsynchronised crossing, or need a
       clock-net edit that a metal-only ECO cannot make.
     - High
     - Each group's spare flop is on its group's domain (``clk_fab`` in
       ``ahb_0`` and ``ahb_1``). Its clock pin is joined to the tree after
       the tree is built, and only then is it marked. SI and SE are on its
       domain's chain and ``scan_en``, and the chain file and the scan
       flush are updated (spec 13.4).
     - Scan flush of the new top; sign-off ``crossings``, ``clocks`` and
       ``structure``; the spare check with the flops listed;
       ``sdm_top_sg12_r2`` sign-off run 2 (run record 030).
     - Closed: 18 flops on their domains' chains, joined after the tree and then marked; the tree builder refused none; scan flush and spare check pass (run record 030)
   * - DR-15 Released definition of ID[7:0] misstated
     - The interface (section 4.1) of release 1.3 defined ID[7:0] as the
       mask revision, 0x02 for release 1.3's masks. Release 1.4 is a new
       mask set, while its locked benches and ECO 2's locked patch fix ID
       at 32'h5344_4D02. Under that definition release 1.4 would read the
       mask revision of another mask set.
     - Medium
     - The definition changes with release 1.4's documents: ID[7:0] is the
       register-interface revision, release 1.4 is listed as revision B,
       and the mask set is named in the hand-off manifest only (spec 12.1,
       12.4, interface 4.1).
     - ECO 2 top bench run ``id_rev`` on the new top, ``sdm_top_sg12_r2``
       sign-off run 1 (run record 029). The revision table (interface
       4.1), the release table (spec 12.1) and the mask set line of release
       1.4's hand-off manifest.
     - Closed: interface 4.1 and specification 12.4; ``id_rev`` in sign-off run 2; manifest line in ``build/handoff_sg12_r2`` (run record 030)
   * - DR-16 Base figures taken from release 1.0
     - The first draft's base, about 6,100 repair buffers, 1,860 hold
       cells, 1,470 of them behind input ports, and 476 clock tree cells,
       is release 1.0's 17,280 cells (top layout run 015). Release 1.2's
       17,609 cells had not been split. They differ by 216 spare and tie
       cells, 86 trimmed hold cells and a new tree at 833.333 ps, so
       targets set from release 1.0 count from a layout that release 1.4
       does not replace.
     - Medium
     - Every cell that the layout added is classified by stage, cause and
       net class, and sign-off's power is split by group, on release 1.3's
       final database first. The own targets count from those figures
       (spec 13.2).
     - Classification and power by group of release 1.3 and of the new
       top, classification tables, run record 029.
     - Closed: release 1.3 classified and split by group (run record 029), and the new top (run record 030)
   * - DR-17 The delay bound credits the clock paths
     - A coupling factor read for a whole parasitics file applies to the
       capture clock as to the data. With couplings at zero for hold at FF
       the capture clock arrives early, a credit on the very paths between
       two clock branches that hold flat hold at +5.06 ps; with couplings
       doubled for setup at SS the launch and capture branches slow
       together and cancel. The first draft checked setup only at SS and
       hold only at FF.
     - High
     - Late arrivals take couplings at x2 and early arrivals at x0, on clock
       and data paths alike, as the timer's maximum and minimum parasitics,
       with credit on the common clock path only; setup and hold at SS and
       FF; windows for refinement from the same timing (spec 14.3, timing
       8.1).
     - ``tests/run_xtalk_bound_check.sh`` (``make test-xtalk``): a planted
       coupling on the capture clock fails hold at FF (-59.66 ps), one on
       the data path fails setup at SS; SS and FF reports of every layout
       (run record 033).
     - Closed: bound cases and the reports of releases 1.1, 1.3 and 1.4 (run record 033)
   * - DR-18 No extraction holds the couplings across the levels
     - The flat timing reads the top's extraction over the tiles' abstracts
       and each tile's own, so neither holds the couplings between the
       448 pass-through wires and the clock on M7 and the tiles' wiring on
       M1 to M6. Agreement with sign-off cannot show it, since sign-off
       also extracts the top over abstracts.
     - High
     - The top's nets that cross or border a tile are extracted from a
       merged layout in which each tile instance carries its routed wiring;
       both sides are victims and aggressors; the difference from the
       per-level extraction is reported (spec 14.3, timing 8.1).
     - Merged extraction and level difference of releases 1.1, 1.3 and 1.4
       (run record 033); ``tests/run_xtalk_levels_ci.sh`` refuses a layout
       without merged tiles.
     - Closed for the released layouts (run record 033). At sign-off's
       0.1 fF coupling threshold the couplings across the levels are
       written as ground capacitance (timing 8.1, item 1 of what the
       analysis leaves out).
   * - DR-19 The unchanged tile decides the new top's verdict
     - The flat analysis holds eight ``sdm_tile_sg12``, whose +27.16 ps at
       SS is the block's least slack; a tile failure would leave release
       1.5 missing its target with no means in the job, and a gating
       analysis of the frozen releases would fail every release run or
       have to be made lenient.
     - High
     - The released tile is analysed first and, failing after refinement,
       laid out anew as the drop-in ``sdm_tile_sg12_r3`` with fixes per
       net; on released layouts the analysis is a report that fails only
       when it cannot run or its agreement fails; on the new layouts it is
       a gate (spec 14.1, 14.3).
     - The tile's analysis before the top's layout (run record 033); the
       new tile's attempts (run record 034); ``make release`` with the
       analysis of every current release.
     - Closed for the released layouts: release run R10 ran each chain
       with its analyses, each summary equal to the working build's, and
       chains 1.1 to 1.4 passed (run record 036). Open for release 1.5: its
       chain fails on the new top's analysis and power goal
   * - DR-20 laypnr's cures cannot be confined to failing nets
     - ``set_signoff_parts -noise_cures`` is one switch for the whole
       design. Without the aim it runs only the blanket cures (18,731
       cells against 12,430, 201.52 mW against 200.38 mW); under the aim
       every step takes the aim's factors.
     - Medium
     - The cures are not a means; each failing net is mended by an edit on
       that net alone, counted against release 1.4's room of 2,895 cells,
       263 um² and 0.12 mW (spec 14.4).
     - The new top's cell count, sign-off ``goals`` and the classification
       beside release 1.4's.
     - Open: no attempt of the new top uses the cures; attempt 6 has 12,433
       cells and 2,350.1 um²; on ``sdm_tile_sg12``'s views it met the power
       goal (200.41 mW, run record 035), on ``sdm_tile_sg12_r3``'s it draws
       202.08 mW, the tile's edits adding 1.66 mW (run record 036); the
       classification gives the 276 delay cells the cause crosstalk
   * - DR-21 The clock rule was booked as a power cut
     - Release 1.4 keeps 0.12 mW under the power goal, and a clock net
       charges its whole capacitance each cycle (about 0.059 mW per 100 fF
       at 0.7 V and 1.2 GHz). A shield beside a trunk adds load where the
       tracks were empty, and the tree builder already applies its default
       rule to part of each tree.
     - Medium
     - The rule is priced first from release 1.4's extracted clock nets
       with the rules they carry; spacing where neighbours are close,
       shields only on trunk spans that the analysis names; power checked
       after each attempt with sign-off's power check alone (spec 14.4).
     - Sign-off ``power`` after each attempt, and the power-by-group table
       of the new top beside release 1.4's.
     - Open: the clock nets of release 1.4 are priced and the power of
       attempts 1c and 6 was checked with sign-off's power check alone (run
       record 035); the power-by-group table of release 1.5 gives the top's
       clock tree buffers and clock gates 3.890 mW with their nets, against
       release 1.4's 3.889 mW (run record 036); no layout of the new top passes the analysis
