.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration of sdm_top
.. ---------------------------------------------------------------------------

==============================
Rigaudon-SDM integration notes
==============================

``sdm_top`` is delivered as a hard macro for chip integration. Eight such
blocks carry the chip's 69.12 GBd. Each block takes eight symbols per
``clk_core`` cycle from the equalizer, returns eight 7-bit decisions to
carrier recovery after 12 cycles, and streams 56 LLRs per cycle to the FEC
decoder in its interleaved order. The ports, registers and protocols are
specified in the Rigaudon-SDM interface. ``sdm_tile``, placed eight times
inside ``sdm_top``, is handed over with its own views. This note lists the
hand-off files, the constraints that the chip's timing reads, and what the
chip must provide.

Every ``sdm_top`` figure and view below that involves timing rests in part
on the SRAM's typical-only view (``fakeregfile_128x64``, derated 10% at
every corner) and is an estimate. Such entries are marked "estimate".

1 Hand-off folder
=================

1.1 Target
----------

``make handoff`` builds every view of both levels of release 1.0 into
``build/handoff/`` in the following order. ECO 1's folder is described in
section 1.4.

1. ``sdm_tile-handoff`` and ``sdm_top-handoff``: each level's layout to GDS,
   its abstract and timing views, and the level's checks (floorplan,
   bit-slice placement for the tile, channels and pass-through for the top,
   scan flush for both). A layout stage is redone only when the content of
   its inputs changes.
2. The views are copied into the folder. A copy is rewritten only when its
   content changes, so a second run with nothing changed redoes no timer
   session.
3. Twelve SDC files are written, one per level, mode and corner
   (section 2).
4. The faithfulness check times each SDC against the source constraints
   and writes ``handoff_check.rpt`` (section 3).
5. ``manifest.txt`` is written. It gives each file with its SHA-256 and
   size, the commit of the checkout and the time. The target fails when a
   file is missing or empty, or when the folder holds a file that is not
   part of the hand-off.
6. ``make handoff-check-bad-views`` runs the check on wrong views, each of
   which it must refuse (section 3.3).

Session reports, logs and run-time library copies go to
``build/handoff_work/``, outside the folder.

1.2 Files
---------

The folder holds the files in the following table. "Target" is the make
target that builds the file; ``make handoff`` builds them all and copies
them in. Every file of the hand-off of release 1.0 was made by release run
R3 (Rigaudon-SDM runs, run record 020) at commit ``027b0b9``, from tile
layout run 010 and top layout run 019, as its manifest states.

.. list-table::
   :header-rows: 1
   :widths: 30 44 14 12

   * - File
     - Contents
     - Corner and mode
     - Target
   * - ``sdm_tile.gds``
     - Tile layout, standard cells as instances of the kit's GDS
     - all
     - ``sdm_tile-layout``
   * - ``sdm_top.gds``
     - Top layout with the tile layout merged. The six SRAMs are empty
       cells, since the kit gives a LEF and no GDS of ``fakeregfile_128x64``;
       the chip's merge must supply their layout.
     - all
     - ``sdm_top-layout``
   * - ``sdm_tile.lef``, ``sdm_top.lef``
     - Abstract of each level: outline, pins, obstructions on the layers used
       (M1 to M6 in the tile, M1 to M7 in the top)
     - all
     - ``sdm_tile-views``, ``sdm_top-views``
   * - ``sdm_tile_ss.lib``, ``sdm_tile_tt.lib``, ``sdm_tile_ff.lib``
     - Tile timing model from the routed layout, one session per corner
     - SS, TT, FF; flow mode
     - ``sdm_tile-views``
   * - ``sdm_top_ss.lib``, ``sdm_top_tt.lib``, ``sdm_top_ff.lib``
     - Top timing model from the routed layout, one session per corner
       (estimate)
     - SS, TT, FF; flow mode
     - ``sdm_top-views``
   * - ``sdm_tile.v``, ``sdm_top.v``
     - Routed netlist with the scan chains stitched, fill and tap cells
       left out
     - all
     - ``sdm_tile-layout``, ``sdm_top-layout``
   * - ``sdm_tile.spef``, ``sdm_top.spef``
     - The router's extraction of the routed layout
     - all corners (one RC set)
     - ``sdm_tile-layout``, ``sdm_top-layout``
   * - ``sdm_tile_scan_chains.txt``, ``sdm_top_scan_chains.txt``
     - Order and parity of every scan chain
     - ``shift``
     - ``sdm_tile-layout``, ``sdm_top-layout``
   * - ``sdm_tile_{func,shift}_{ss,tt,ff}.sdc``
     - Plain tile constraints with the port budgets as numbers (section 2)
     - the mode and corner of the name
     - ``handoff``
   * - ``sdm_top_{func,shift}_{ss,tt,ff}.sdc``
     - Plain top constraints with the port budgets as numbers (section 2,
       estimate)
     - the mode and corner of the name
     - ``handoff``
   * - ``sdm_tile_bitslice.tcl``
     - The bit-slice placement stage, a copy of ``flow/sdm_tile/bitslice.tcl``
     - none
     - ``sdm_tile-bitslice``
   * - ``sdm_tile_bitslice_procs.tcl``
     - Its procedures, a copy of ``flow/common/bitslice.tcl``
     - none
     - ``sdm_tile-bitslice``
   * - ``sdm_tile_settings.tcl``
     - The tile's settings with the register families and bands that the
       script places, a copy of ``flow/sdm_tile/settings.tcl``
     - none
     - ``sdm_tile-bitslice``
   * - ``sdm_tile_bitslice_sites.txt``
     - The site of each of the 1,728 registers that the script fixed
     - none
     - ``sdm_tile-bitslice``
   * - ``sdm_tile_bitslice_bands.rpt``
     - Area of each slab of the data flow and the first row of each band
     - none
     - ``sdm_tile-bitslice``
   * - ``sdm_tile_bitslice_check.rpt``
     - The routed registers against their sites, by family
     - none
     - ``sdm_tile-check-bitslice``
   * - ``handoff_check.rpt``
     - The faithfulness table of section 3 (``sdm_top`` rows are estimates)
     - SS, TT, FF; both modes
     - ``handoff``
   * - ``manifest.txt``
     - File, SHA-256 and size of every other file, commit and time
     - none
     - ``handoff``

The copies of the bit-slice scripts are for reading; they run from the
repository, whose commit the manifest gives. The bit-slice check of this
hand-off found 1,728 of 1,728 registers within 2 um of their sites, with a
largest displacement of 0.000 um, against the requirement of at least 95%.

1.3 Views
---------

1. The timing models are written from the routed layout with the router's
   extraction and propagated clocks. The constraints that they are written
   with leave out the clock port's driving cell, and the models hold the
   tree's insertion delay, not a source latency.
2. The timing models are written in the flow's mode of the source SDC:
   functional periods, with ``scan_en`` and ``test_mode`` not held. The SDC
   files of section 2 set the mode.
3. ASAP7 has one set of extraction rules, so one SPEF per level serves every
   corner. Sign-off extracts each level again, one SPEF per corner; those
   files are not handed over. On the router's extraction the tile's worst
   setup slack at SS is 29.46 ps, against 35.95 ps on sign-off's
   (Rigaudon-SDM timing across the levels, section 2.3, item 4).
4. The SRAM has a typical view only, so every ``sdm_top`` timing view and
   figure is an estimate. The constraints derate the SRAM cells by 10% at
   every corner.

1.4 ECO 1 folder
----------------

ECO 1 (symmetric LLR saturation, -31 to +31) has a hand-off folder of its
own, ``build/handoff_eco1/``, beside release 1.0's. ``make eco1-handoff``
builds it the same way from the ECO layouts (``build/sdm_tile_eco1``,
``build/sdm_top_eco1``), and ``make signoff`` and ``make release`` run it
after ``make handoff``. Its session reports go to
``build/handoff_eco1_work/``. The folder holds the files of section 1.2
under the same names, with the differences below.

1. ``sdm_tile.gds``, ``sdm_tile.v``, ``sdm_tile.spef``, the tile's Liberty
   views and ``sdm_tile_bitslice_check.rpt`` come from the ECO tile (target
   ``eco1-layout``, the bit-slice check ``sdm_tile_eco1-check-bitslice``).
   The tile's LEF and scan chain record equal release 1.0's.
2. ``sdm_top.gds`` is release 1.0's top with the ECO tile merged; only the
   ``sdm_tile`` cell differs (``make sdm_top_eco1-check-gds``). The top's
   netlist, SPEF, LEF and scan chain record equal release 1.0's. The top's
   Liberty views are written again with the ECO tile's views (estimate).
3. The bit-slice script, procedures, settings, sites and band report are
   release 1.0's, since the ECO moves no register.
4. The 12 SDC files are written and checked on the ECO folder's netlists,
   SPEF and tile views; ``handoff_check.rpt`` gives their result.

Every file of the ECO 1 folder was made by release run R4 (Rigaudon-SDM
runs, run record 023) at commit ``06f67f5``, as its manifest states. The
LLR range of each revision is given in the Rigaudon-SDM interface, section
2.1.

1.5 Speed grade folder
----------------------

The 1.2 GHz speed grade (``clk_core`` at 833.333 ps, release 1.1's
function) has a third hand-off folder, ``build/handoff_sg12/``. ``make
sg12-handoff`` builds it from ``build/sdm_tile_sg12`` and
``build/sdm_top_sg12``, and ``make signoff`` and ``make release`` run it
after ``make eco1-handoff``. Its session reports go to
``build/sg12/handoff_work/``. The folder holds the files of section 1.2
under the same names, with the differences below.

1. Every layout file is the speed grade's own: GDS, netlists, SPEF, LEF,
   Liberty views, scan chain records and bit-slice files of both levels.
   The two LEF abstracts equal release 1.1's byte for byte (``make
   sdm_tile_sg12-check-abstract``, ``make sdm_top_sg12-check-abstract``),
   so a chip floorplan built on release 1.1 takes the folder unchanged.
2. The 12 SDC files are written from ``constraints/sdm_tile_sg12.sdc`` and
   ``constraints/sdm_top_sg12.sdc`` and checked on the folder's netlists,
   SPEF and tile views, as section 3 describes; ``handoff_check.rpt``
   gives their result. ``clk_core`` is 833.333 ps, the crossing bound
   833.333 ps, and every port budget of the top is release 1.1's
   (Rigaudon-SDM specification, section 11.2). The tile's scan ports take
   166.667 ps in the functional mode.
3. ``sdm_top_spares.txt`` lists the top's 180 spare gates: instance,
   master, x and y in um, and group. Their inputs are tied low and their
   outputs open. A metal-only ECO connects them and leaves the base
   layers unchanged. The sdm_top floorplan, section 11, gives the groups.
4. The timing models are written as section 1.3 states, one corner a
   session, from the speed grade's constraints.

The folder's files and their digests are in its ``manifest.txt``, which
names the commit that made them.

1.6 ECO 2 folder
----------------

Release 1.3 (the speed grade with ECO 2, register interface revision B) has
a fourth hand-off folder, ``build/handoff_sg12_eco2/``. ``make
eco2-handoff`` builds it from ``build/sdm_tile_sg12`` and
``build/sdm_top_sg12_eco2``, and ``make signoff`` and ``make release`` run
it after ``make sg12-handoff``. It holds the files of section 1.5 under the
same names, with the differences below.

1. The tile's files are release 1.2's: ECO 2 changes no tile.
2. ``sdm_top.gds``, ``sdm_top.v``, ``sdm_top.spef`` and the top's Liberty
   views come from ECO 2's final layout. The top's LEF abstract equals
   release 1.2's byte for byte (``make sdm_top_sg12_eco2-check-abstract``),
   and the scan chain record is release 1.2's, since no flop is added,
   moved or rechained.
3. ``sdm_top_masks.txt`` is the changed-mask list: a layer-by-layer
   comparison of the GDS with release 1.2's (``scripts/check_masks.py``).
   Masks M1, V1, M2, V2, M3, V3 and M4 change; every base layer, M5 to M7
   and V4 to V6 are release 1.2's. A chip on release 1.2's masks takes
   release 1.3 with seven new metal and via masks.
4. ``sdm_top_spares.txt`` is the spare list after the ECO: each of the 180
   gates with master, site and group, marked used or free, with the nets
   of each used gate; then the count by group. 15 are used (``ahb_0`` 6,
   ``format_sync`` 1, ``ahb_1`` 8) and 165 free. The sdm_top floorplan,
   section 12, names them.
5. The 12 SDC files are the speed grade's, written and checked on the ECO
   top's netlist and SPEF as section 3 describes.

1.7 Release 1.4 folder
----------------------

Release 1.4 (the speed grade's top implemented anew, register interface
revision B) has a fifth hand-off folder, ``build/handoff_sg12_r2/``. ``make
r2-handoff`` builds it from ``build/sdm_tile_sg12`` and
``build/sdm_top_sg12_r2``, and ``make signoff-1.4`` and ``make
release-1.4`` run it after the new top's sign-off. It holds the files of
section 1.5 under the same names, with the differences below.

1. The tile's files are release 1.2's: release 1.4 changes no tile.
2. ``sdm_top.gds``, ``sdm_top.v``, ``sdm_top.spef``, the top's Liberty
   views and its scan chain record come from the new layout; every mask
   is new. The top's LEF abstract equals release 1.2's byte for byte
   (``make sdm_top_sg12_r2-check-abstract``), so a chip floorplan built on
   release 1.2 or 1.3 takes release 1.4 in the same place.
3. ``manifest.txt`` names the mask set in its line ``# mask set
   sdm_top_sg12_r2 (release 1.4), all layers`` (``MANIFEST_MASK_SET``;
   the interface, section 4.1, on the register-interface revision).
4. ``sdm_top_spares.txt`` lists the 180 spare gates and the 18 spare
   flops (``spare_GROUP_10``, ``SDFHx1``) with master, site and group; all
   are free. Each flop's clock comes from its group's domain, and the flop
   lies on that domain's scan chain.
5. The 12 SDC files are the speed grade's, written and checked on the new
   top's netlist and SPEF as section 3 describes (working build at commit
   ``dc88140``: 12 cases equal, the wrong views refused).

2 Constraints
=============

2.1 One file per mode and corner
--------------------------------

The source constraints (``constraints/sdm_tile.sdc`` and
``constraints/sdm_top.sdc``) count every port budget from the register
clock pin nearest the mean clock arrival at the level's registers. A
procedure of the sign-off install finds that pin on the routed tree, so the
chip cannot read the source files without the install. The hand-off files
give the same budgets as numbers and need nothing but the netlist, the SPEF
and the Liberty views.

The reference arrival moves with the corner: at the top, ``clk_core``'s
reference pin has a late arrival of 353.10 ps at SS and 217.86 ps at FF. A
budget written as one number therefore cannot be exact at both corners.
Each level and mode has one file per corner, SS, TT and FF, as multi-corner
timing takes one constraint set per scenario. Each scenario of the chip's
timing reads the file of its own corner.

The reference registers and their clock arrivals in this hand-off are given
in the following table. Both modes have the same registers and arrivals.
The corners are SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C.

==========  ======  ========  ===============================================================  =========  =========
Level       Corner  Clock     Register                                                         Early ps   Late ps
==========  ======  ========  ===============================================================  =========  =========
sdm_tile    SS      clk_core  ``u_trees.llr_difference[6][2]$_DFF_P_``                         164.6458   193.7231
sdm_tile    TT      clk_core  ``u_combiner.class_sum_cy[1][1][1][5]$_SDFF_PP1_``               120.6393   141.3106
sdm_tile    FF      clk_core  ``u_format.active_alpha_y[7][6]$_SDFF_PP0_``                     95.4688    111.4380
sdm_top     SS      clk_core  ``u_lane3.u_feed.cfg_addr[5]$_DFF_P_``                           302.8431   353.0967
sdm_top     SS      clk_fab   ``u_format.u_ahb_regs.g_alpha[2].alpha_x_word[9]$_SDFF_PP0_``    170.1775   199.0414
sdm_top     TT      clk_core  ``u_tx_stage_b.sample_stage[306]$_DFF_P_``                       229.1557   266.9196
sdm_top     TT      clk_fab   ``u_format.u_ahb_regs.g_alpha[5].alpha_x_word[4]$_SDFF_PP0_``    124.8459   144.5875
sdm_top     FF      clk_core  ``u_lane0.u_feed.cfg_wdata[3]$_DFF_P_``                          188.8413   217.8624
sdm_top     FF      clk_fab   ``u_format.u_ahb_regs.hreadyout$_SDFF_PP1_``                     98.6687    114.2577
==========  ======  ========  ===============================================================  =========  =========

The arrivals are those of each register's ``CLK`` pin. The ``sdm_top``
arrivals are estimates, since the SRAM clock pins load the tree and enter
the mean.

2.2 Numbers
-----------

Each number is the budget moved by the reference pin's arrival at the
corner, by the following rules. OpenSTA 3.1 was seen to apply the
reference pin in this way on the routed tile (run record 018), and the
check of section 3 confirms them in every level, mode and corner.

1. A ``-max`` delay takes the late arrival of the reference pin's rising
   clock edge, and a ``-min`` delay its early arrival. Both arrivals hold
   the derates and the propagated tree.
2. An input delay is the budget plus the arrival. An output delay is the
   budget less the arrival, because the timer takes an output delay from
   the capture edge. For the tile in ``func`` at SS, the ``sym_in`` budget
   of 180 ps becomes 373.7231 ps, and the ``dec_out`` budget of 110 ps
   becomes -83.7231 ps.
3. The timer takes no clock reconvergence credit between the reference
   pin's clock path and the register's, so the numbers need none.

2.3 Contents
------------

Each file holds the constraints as the timer held them after reading the
source file in its mode, in plain SDC: ``set_units`` (ps and fF), the clocks
and their uncertainty (28 ps setup, 8 ps hold), propagated clocks, the mode's
case analysis, the port delays, a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF
load on every port, the derates (0.95 early and 1.05 late, and 0.90 and 1.10
on the SRAM cells of the top), and at the top the 925.926 ps bounds between
the clocks, the 2,000 ps bound from ``rst_n`` and the hold false paths that
go with them. A file holds no ``source``, procedure, variable or reference
pin; the writer (``scripts/write_handoff_sdc.tcl``) refuses to write one
that does. Each file's header gives the netlist, SPEF and tile view that it
was written from, with their SHA-256, and the reference pins with their
arrivals. A new layout needs new files, which ``make handoff`` writes.

2.4 Reading
-----------

A session reads, in order:

1. the kit's NLDM Liberty of the corner for the LVT and SLVT cells, and for
   ``sdm_top`` also ``fakeregfile_128x64.lib`` (typical) and the tile view
   of the corner;
2. the level's netlist, linked at the level;
3. the level's SPEF;
4. the SDC of the mode and corner.

The check of section 3 reads the kit's sequential library as flat timing
does, with the condition on the clock-gate cells' falling ``CLK`` to
``GCLK`` arc taken off. With the stock library, OpenSTA passes no clock
through a gate whose enable is held at 1, and registers go untimed in
``shift`` mode (Rigaudon-SDM timing across the levels, section 1.3). A
session with the stock library was not run on these files.

3 Faithfulness check
====================

3.1 Method
----------

``scripts/check_handoff_sdc.tcl`` runs two sessions for each level, mode
and corner. Both read the handed-over netlist, SPEF and tile view. The
first reads the source SDC as the flow does (the procedures of
``scripts/flat_timing.tcl``). The second reads the hand-off file alone. The
comparison takes the following figures from both and fails (exit 1) when
any two differ by more than 0.01 ps.

1. Worst setup and hold slack, total negative slack, and the counts of
   endpoints, violations, register clock pins, unclocked register pins and
   unconstrained endpoints. Unconstrained endpoints must be zero.
2. The worst setup and hold slack of every endpoint.
3. The setup and hold slack, rise and fall, of every data port.

A missing or failed session, a missing report line or table, or an entry
found in one session only also fails the check. The worst slack of a level
is often a register-to-register path that no port budget reaches, so the
endpoint and port tables are what see a wrong budget (section 3.3).

3.2 Result
----------

The table below is from release run R3 (Rigaudon-SDM runs, run record 020):
``make release`` at commit ``027b0b9`` in a clean clone, whose ``make
handoff`` wrote the folder at 09:45 UTC on 2026-12-23. The layouts are tile
layout run 010 and top layout run 019 (netlists ``sdm_tile.v`` and
``sdm_top.v`` with SHA-256 beginning ``e0565e81b5512b20`` and
``5229ae6dd8d999fb``). The results are given in the following table, in ps.
"Rows" counts the endpoint and port slacks compared. All 12 cases are
equal, with no unconstrained endpoint in either session.

========  =====  ======  =========  =========  ========  ========  ======  ==========
Level     Mode   Corner  Setup src  Setup h/o  Hold src  Hold h/o  Rows    Largest
========  =====  ======  =========  =========  ========  ========  ======  ==========
sdm_tile  func   SS      29.46      29.46      22.18     22.18     14,454  0.0002
sdm_tile  func   TT      278.78     278.78     13.07     13.07     14,454  0.0002
sdm_tile  func   FF      413.24     413.24     7.12      7.12      14,454  0.0002
sdm_tile  shift  SS      7,736.64   7,736.64   22.18     22.18     14,454  0.0001
sdm_tile  shift  TT      7,813.40   7,813.40   13.07     13.07     14,454  0.0010
sdm_tile  shift  FF      7,856.05   7,856.05   7.12      7.12      14,454  0.0001
sdm_top   func   SS      116.28     116.28     14.99     14.99     25,315  0.0003
sdm_top   func   TT      207.04     207.04     11.48     11.48     25,315  0.0003
sdm_top   func   FF      254.51     254.51     4.73      4.73      25,315  0.0002
sdm_top   shift  SS      739.05     739.05     14.99     14.99     25,313  0.0001
sdm_top   shift  TT      798.21     798.21     11.48     11.48     25,313  0.0001
sdm_top   shift  FF      830.64     830.64     4.73      4.73      25,313  0.0020
========  =====  ======  =========  =========  ========  ========  ======  ==========

The ``sdm_top`` rows are estimates. These slacks are on the router's
extraction, and sign-off's figures on its own (section 1.3, item 3). The
first runs of the check, on top layout run 015, are in run record 018.

3.3 Wrong views
---------------

``make handoff-check-bad-views`` (``tests/run_handoff_check.sh``) runs the
hand-off session in ``func`` at SS on four files and compares it with the
source session. The right file must be accepted and each wrong one refused
with differences, never with a missing report. In the run of section 3.2 it
gave the results in the following table.

==================================  ========  ========  =======================================================
Case                                Level     Result    Differences
==================================  ========  ========  =======================================================
SS file                             sdm_tile  accepted  largest 0.0002 ps
FF file at SS                       sdm_tile  refused   hold worst -39.97 against 22.18 ps; all 104 ports differ
SS file, one input budget +10 ps    sdm_tile  refused   114 endpoints and 44 ports, 10.0 ps; worst slacks equal
FF file at SS                       sdm_top   refused   setup worst 64.55 against 116.28 ps, hold -79.48 against
                                                        14.99 ps; 1,640 of 1,654 ports differ (estimate)
==================================  ========  ========  =======================================================

The moved budget leaves both worst slacks of the tile as they were, so a
check of worst slacks alone would have passed it.

3.4 Limits
----------

1. The check compares with the source constraints as OpenSTA reads them.
   Sign-off's own session leaves the macros' clock pins out of the mean,
   which at the top put the mean 0.44 ps later at SS and 0.27 ps later at
   FF in run 016 (Rigaudon-SDM timing across the levels, section 4, item 4). The
   ``sdm_top`` files follow the OpenSTA reading, so the top's port paths in
   them may differ from sign-off's by about that much. This was not
   measured: sign-off times the source constraints, not the hand-off files.
2. Only OpenSTA timed the files. The synthesis tool's SDC reader read
   ``sdm_tile_func_ss.sdc``, ``sdm_top_func_ff.sdc`` and
   ``sdm_top_shift_ff.sdc`` with their netlists without a warning, in a
   probe outside the target; its timing was not compared.
3. The check runs at SS, TT and FF. Sign-off judges SS and FF only.
4. Both sessions of the check read a run-time copy of the kit's sequential
   library without the clock gates' conditional falling arc, as the flat
   timing does (Rigaudon-SDM timing across the levels, section 1.3). The
   files were not timed against the stock library.
5. The writer's branch for a delay line with neither ``-min`` nor ``-max``
   is not exercised by the present constraints, so no check has seen it.

4 Clocks and modes
==================

1. ``clk_core`` is 925.926 ps (1.08 GHz) and enters at the south centre.
   ``clk_fab`` is 2,500 ps (400 MHz), asynchronous to it, and serves only the
   AHB-Lite slave in the south band.
2. The chip's clock tree must deliver ``clk_core`` to the block's pin with the
   port budgets of section 5 counted from the block's mean register arrival.
   The timing models give that arrival, and the SDC files of section 2 give
   the budgets already moved by it.
3. Scan shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at
   1. The block has 40 chains, ``scan_in[39:0]`` to ``scan_out[39:0]``. Chains
   0 to 31 are the tiles' own (four per tile, 868 flops each), chains 32 to
   38 the top's ``clk_core`` flops (494 each) and chain 39 its ``clk_fab``
   flops (383). Chains may invert; ``sdm_top_scan_chains.txt`` and
   ``sdm_tile_scan_chains.txt`` give each chain's order and parity.
4. ``test_mode`` bypasses the two reset synchronisers, whose four flops are
   the only ones outside the chains.

5 Port budgets
==============

The budgets of the functional mode are the specification's (Rigaudon-SDM
requirements, item 4). They are given in the following table, counted from
the mean ``clk_core`` arrival at the block's registers (``clk_fab`` for the
AHB-Lite ports), with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load.
Every minimum delay is 0 ps.

===================  ===========  =====================================
Ports                Edge         Budget
===================  ===========  =====================================
``sym_*``            west         input delay 420 ps
``dec_*``            west         output delay 460 ps
``llr_*``            east         output delay 370 ps
``tx_in``            north        input delay 500 ps
``tx_out``           south        output delay 500 ps
``h*``               south        1,250 ps in and out, on ``clk_fab``
===================  ===========  =====================================

Scan ports, ``scan_en`` and ``test_mode`` take a fifth of the period
(185.185 ps on ``clk_core``, 500 ps on ``clk_fab``). In ``shift`` mode
every port takes 2,000 ps.

The tile's budgets follow from the top's floorplan (Rigaudon-SDM
specification, section 8). They are given in the following table, counted
from the mean ``clk_core`` arrival at the tile's registers.

==========================================  ==========  =========  ==================
Ports                                       Maximum     Minimum    Maximum, ``shift``
==========================================  ==========  =========  ==================
``sym_*``, ``cfg_*``, ``rst_n`` (inputs)    180 ps      -5 ps      2,000 ps
``dec_*``, ``llr_*`` (outputs)              110 ps      -45 ps     2,000 ps
``scan_in``, ``scan_en``, ``scan_out``      185.185 ps  0 ps       2,000 ps
==========================================  ==========  =========  ==================

In ``shift`` mode every minimum is 0 ps.

6 Reset
=======

``rst_n`` is asynchronous and active low. It must stay low for at least
40 ns. The block clears every pipeline and handshake in that time and
accepts no symbol and no AHB-Lite transfer while its logic is in reset.
The reset behaviour of each domain is given in the Rigaudon-SDM interface,
section 8.

7 Power
=======

1. Supplies are ``VDD`` and ``VSS``. The block's grid ends in M7 straps over
   the whole die, which the chip's grid feeds from above.
2. The static IR-drop limit of 3% per rail is shared: at most 2.4% in the
   top's grid down to the tiles' M6 pins and at most 0.6% inside a tile. Each
   SRAM is counted at 3 mW.
3. Routing inside the block uses M1 to M7. The chip may route over the block
   only above M7.

8 Operation
===========

1. After reset, every format register is zero, no class slot is valid, and
   every decision is label 0 with all LLRs 0.
2. Software writes ``CTRL``, ``ALPHA_X``, ``ALPHA_Y`` and ``PAIR``, then writes
   ``APPLY`` and polls ``STATUS.BUSY`` until it reads 0. The new format
   applies to every lane from one symbol on, with no symbol seeing a mix.
3. The equalizer marks the first valid cycle of each 64-cycle frame with
   ``sym_sof``. The LLR stream of a frame leaves on ``llr_out`` in 64
   consecutive cycles, ``llr_sof`` on the first, 16 cycles (planned) after
   the frame's last symbol.
4. The pass-through bus ``tx_in`` to ``tx_out`` has exactly two ``clk_core``
   flop stages and no reset.
