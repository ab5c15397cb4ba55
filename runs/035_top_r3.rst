.. ---------------------------------------------------------------------------
.. 035_top_r3.rst : sdm_top_sg12_r3, the speed grade's top laid out for crosstalk
.. ---------------------------------------------------------------------------

=====================================================
Run 035: ``sdm_top_sg12_r3`` (top for crosstalk)
=====================================================

The speed grade's top is laid out anew as ``sdm_top_sg12_r3`` (the
specification, section 14) so that it passes the project's crosstalk
analysis by design. Stage scripts ``flow/sdm_top_sg12_r3`` (release 1.4's,
renamed, with the means below), make rules ``flow/r3.mk``, configuration
``signoff/sdm_top_sg12_r3.toml`` (locked limits ``sdm_top_sg12_r3``,
``[frozen]`` against release 1.4's final DEF). Working build; the attempts
read ``sdm_tile_sg12``'s views, and the analysis's merged layout took
``sdm_tile_sg12``'s routed tile unless said otherwise. No attempt passes
the analysis; the level is left at attempt 6.

1 Fixed parts
=============

1. Synthesis: ``make check-synth-r3`` compares the level's netlist with
   release 1.4's: equal byte for byte. Attempt 0 (release 1.4's stages
   copied and renamed) gave a final DEF equal to release 1.4's byte for
   byte.
2. The LEF abstract equals release 1.2's byte for byte
   (``sdm_top_sg12_r3-check-abstract``); the spare groups, flops and tie
   nets are release 1.4's.
3. laypnr's crosstalk cures stay off (review row DR-20).

2 What release 1.4 asks (analysis rel14, run record 033)
========================================================

The top's own misses are hold; setup misses lie inside the tiles. A hold
bound takes early couplings at zero, so a spacing rule on a data net cannot
raise it: the penalty lies in the clock (capture late at x2 against launch
or the port budgets' reference register early at x0, credit on the shared
path only) and in long data nets whose early delay falls with their
coupling (feeders from R1 to R2: up to 127 ps). Release 1.4's 751 clock nets
carry 2.63 pF, 0.93 pF of it coupling (about 1.55 mW at 0.059 mW per
100 fF); 318 of them carry the tree builder's doubled spacing, the leaf nets
none. Coupling per length on M6 is about 0.14 fF/um at the default spacing
against 0.06 fF/um at double spacing.

3 Attempts
==========

Bound after refinement on the analysis ``rel15`` (merged layout), worst
slack in ps with failing endpoints where given; flow figures from the
flow's own extraction; power from sign-off's power check alone
(``signoff run ... --only power --out ...``). Attempts 1c to 3 were first
judged with a per-instance reading of the tiles' SPEFs (``read_spef -path``
with ``-max`` and ``-min``), which lost the tile nets' parasitics in one
analysis point and moved the mean clock arrival (256.41 ps against
361.23 ps); those figures were discarded, and attempts 1c and 4 to 6 were
judged on the analysis itself.

::

   ===  ============================::

   ==============  ======  ========  ========  ============  =====================  ==================
      No.  Change                                      Cells   Area um²  Power mW  Flow SS setup  Bound func SS hold      Bound func FF hold
                                                                                   / FF hold ps   (top)                   (top)
      ===  ==========================================  ======  ========  ========  ============  =====================  ==================
      r2   release 1.4 (rel14)                         12,105  2,327.1   200.38    +41.4 / +6.1   -62.92 (199)           -15.56 (101)
      1    leaves 2S on M1-M7, trunk 4S M4-M7          route stopped: 6,810 router violations in the south band
      1b   leaves 2S M5-M7, trunk 2S M1-M5, 4S M6-M7   route: 101 markers, 3 shorts after the final repair
      1c   leaves 2S on M5-M7; trunk keeps the tree    12,078  2,324.7   200.30    +44.9 / +5.5   -52.51 (118)           -17.95 (141)
           builder's rule
      2    1c + hold guard on 83 clock pins            12,164  2,331.7   200.33    +44.9 / +5.6   judged on the discarded reading only
      3    1c + hold guard on 463 clock pins           13,781  2,488.2   200.75    +2.1 / +6.8    discarded reading: top>top nearly cured;
                                                                                                  setup at the top -160.78; over the power goal
      4    trunk M1-M6 2S, M7 4S (312 nets); leaves    12,050  2,321.9   n/m       +37.2 / +5.3   -63.12 (394)           -19.50 (121)
           2S M5-M7
      5    4 + 4S on M6-M7 on 11 named trunk spans     12,157  2,330.0   n/m       +33.5 / +5.7   -59.59 (405)           -21.49 (193)
      6    5 + 276 delay cells on 215 failing pins     12,433  2,350.1   200.41    +33.6 / +5.7   -8.78 (248)            -1.13 (4)
      ===  ==========================================  ======  ========  ========  ============  =====================  ==================

   (n/m: not measured on that layout; 200.28 mW was measured on trial 4g,
   whose layout the merge refused.)

   Readings:

   1. Attempts 1 and 1b: a four-times rule on M6 takes two tracks each side of
      a clock wire (a 32 nm wire at 128 nm spacing on a 64 nm pitch); the
      south band's and channels' M6 tracks cannot give that (62 of 97 parsed
      markers lay in the south band, where the format domain's gated clocks
      run 50 to 150 um of M6 beside the ``tx_out`` pins). On M7 the same rule
      routes with no marker beside the 448 pass-through wires. Trials 4a to 4g
      (attempt 4) traced the shorts to the M6 rule, not to the clock entry;
      the eight nets that reach a tile's clock pin keep the tree builder's
      rule, since the merged layout takes one rule a net.
   2. Attempt 3: a hold guard (uncertainty plus the bound's penalty, on the
      register's clock pin) nearly cured the register-to-register misses but
      cost 1,713 hold cells, 161 um² and 0.42 mW (over the 200.5 mW goal), took
      flow setup at SS to +2.1 ps and broke the bound's setup at the top. Not
      kept. A guard on a clock pin pads every data pin of the register.
   3. Attempts 4 and 5: the clock nets' coupling falls from 922.2 fF (release
      1.4) to 833.7 and 825.3 fF (a share of 0.315 and 0.312 of their
      capacitance, against 0.344); ground rises by 53 to 60 fF; the spans'
      rule takes ``clknet_7_6_0_clk_core`` from 11.21 to 7.09 fF of coupling
      and off the glitch list. The hold bound does not move: the worst port
      path's reference register (in a tile, early 323.7 ps) and capture
      register (late 443 ps) part at ``clkbuf_1_0_0``, and about 120 ps
      separate them, some 37 ps of it the 5% derates on a 370 ps tree and the
      rest the couplings along two whole branches. The trunk rule also makes
      the tree later (mean ``clk_core`` arrival 376.6 ps against 367.2 ps),
      which costs flow setup and adds port hold cells.
   4. Attempt 6: delay cells on the failing data pins
      (``flow/sdm_top_sg12_r3/xtalk_delay_pins.tsv``, generated by
      ``scripts/r3/xtalk_delay_pins.py`` from end reports of attempt 5's pass 1
      parasitics, ``scripts/r3/xtalk_paths.tcl``; target ``make
      r3-xtalk-delay-pins``, which was not itself run: the table was made by
      the same session and generator by hand). Of 479 failing pins, 215 take
      276 cells (``BUFx2`` chains of one to four, two ``HB4xp67``), each the
      chain with the least late delay that covers the deficit plus 5 ps at SS
      and FF within the pin's late setup slack less 5 ps; 243 pins take none,
      all ``u_tx_stage_a.sample_stage[*]/D`` behind ``tx_in``, whose late
      setup room (28 to 38 ps) cannot carry one ``BUFx2``; 21 pins lie inside
      tiles. Rebuilt twice from the working tree: final DEF and netlist equal.

   4 Attempt 6 against the targets
   ===============================

   Bound (``rel15`` with ``sdm_tile_sg12``'s routed tile), after refinement,
   the top's classes apart from the tile's:

   ==============  ===================================================  ===========================
   Session         Top                                                  Tile (``sdm_tile_sg12``)
   ==============  ===================================================  ===========================
   func SS setup   port>top -22.10 (``sym_vld`` to ``r1_frame_start``),  -20.98 (884)
                   top>top -11.98 (``broadcast_wdata[3]`` to
                   ``cfg_wdata[3]``)
   func SS hold    port>top -8.78 (248, all ``tx_in`` to stage A),       pass
                   port>tile -7.55 (2), top>top -0.28 (1)
   func FF hold    port>top -1.13 (4, ``haddr``/``hwdata`` to format)    -1.55 (19)
   shift SS hold   port>top -2.52 (3)                                   pass
   shift FF hold   port>top -2.61 (9)                                   -1.19 (16)
   ==============  ===================================================  ===========================

With ``sdm_tile_sg12_r3``'s routed tile in the merged layout (the pair that
release 1.5 would be; ``make xtalk-rel15`` steps, working build at commit
``8dc332e``), the tiles' paths pass and the top's misses remain, after
refinement: func SS setup -20.55 ps (``sym_vld`` to
``u_west.r1_frame_start``) and -10.18 ps (``broadcast`` to ``cfg_wdata``);
func SS hold -5.55 ps (109 endpoints, 108 of them ``tx_in`` into stage A);
func FF hold -1.13 ps (6); shift SS hold -2.52 ps (3); shift FF hold
-2.61 ps (10). Glitch: 4,149 held levels over their margin at func SS,
4,446 at func FF (worst ratio 2.656, ``_07246_``).

With ``sdm_tile_sg12``'s tile, glitch: about 3,640 of the top's own nets over their margin at func SS
(worst ratio 2.46), none of them a clock net; 737 inside the tiles.

Own targets: top cells 12,433 (at most 15,000, met); power 200.41 mW from
sign-off's power check alone (goal 200.5 mW, met on the ``sdm_tile_sg12``
views; the new tile adds 1.66 mW, run record 034); flow SS setup +33.6 ps;
hold cells behind input ports 1,427 from the flow and 85 of the delay cells
(1,512 against at most 1,344, missed: the later tree under the trunk rule
asks more port hold); ``scripts/r2/classify_cells.tcl`` stops on the 276
delay cells, for which it has no cause, so the classification beside
release 1.4's is not complete.

Sign-off run 1 of attempt 6 (working build at commit ``31c87be``, on
``sdm_tile_sg12``'s views, ``-j 5``, without ``--record``): 31 checks passed,
``record`` failed as the configuration has no row
(``excerpts/sdm_top_sg12_r3_signoff_run1.txt``). Setup +47.002 ps at SS,
hold +5.735 ps at FF, cell area 2,350.1 um² (goal at most 2,590), 200.41 mW
(goal at most 200.5), ``frozen`` (ports, pins, pin order and outline against
release 1.4's DEF), ECO 2's fault caught. No row was recorded, since the
layout does not pass the crosstalk analysis and is not final.

5 Not done
==========

1. ``tx_in`` to stage A hold at func SS: the window between the hold
   deficit (0 to 9 ps) and the late setup room is narrower than any delay
   cell; the next means would be the pass-through wires' own coupling or
   delay in the port wire. Not tried.
2. A second pass of the delay-cell table for the small misses that the
   cells' wiring made (-0.28 to -2.61 ps); the top's two new setup misses
   at func SS; driver sizing against the top's glitch misses. Not tried.
3. Long nets on named layers (the architecture's means 2): the bound names
   no top setup victim on release 1.4, so they were not used.
4. Spare-pin clearance: the layout keeps release 1.4's spares; ``make
   r3-spare-clearance`` gives 438 of 558 pins clear of design nets and 4
   without an access point (attempt 1c), a listed miss; no step keeps
   design nets off the free pins.
5. DRC draws of the new top beyond sign-off's own, the hand-off folder and
   the release run: not run, since no layout passes the analysis.
