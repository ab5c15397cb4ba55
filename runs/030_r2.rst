.. ---------------------------------------------------------------------------
.. 030_r2.rst : the speed grade's top implemented anew (sdm_top_sg12_r2)
.. ---------------------------------------------------------------------------

=====================================================================
Run 030: release 1.4's top, recovery of cells and power, attempts
=====================================================================

``sdm_top_sg12_r2`` is the speed grade's top implemented anew from ECO 2's
patched sources (release 1.3's function, register interface revision B),
on ``sdm_tile_sg12``'s views. Its stage set is ``flow/sdm_top_sg12_r2``
(a copy of release 1.2's, changed where this record says), its make rules
``flow/r2.mk``, its configuration ``signoff/sdm_top_sg12_r2.toml``. The
base figures are release 1.3's (run record 029): 17,609 cells, 2,729.8
um2, 201.52 mW, 9,406 added cells, 1,394 hold cells behind input ports,
497 clock-tree cells.

Flow figures below are the finish stage's (``reports/finish_corners.rpt``,
the flow's own extraction, SS setup and FF hold); sign-off figures name
their run.

1 Plan from the measurements
============================

1. Repair buffers. Run record 029 puts 5,278 slew buffers and 846
   wire-length buffers in release 1.3, 3,019 of them added at global route.
   The global route log of release 1.2 names the cause of most of them:
   3,016 nets 'into or over blocks that need sharper edges' (RSZ-9972) and
   348 pins with edges over 71.3 ps 'among hardened blocks' (RSZ-9976).
   That is laypnr's cure against coupling from switching neighbours, not a
   limit: Liberty's slew limit at SS is about 320 ps, the SDC sets none,
   and sign-off judges no crosstalk (README, checks not run, item 5). The
   means: the cures off (``set_signoff_parts -noise_cures 0``), every
   Liberty slew, capacitance and fanout limit kept by ``repair_design``,
   and sign-off's ``electrical`` as the judge.
2. Hold cells behind input ports. Release 1.2's ``tx_in[0]`` path at FF
   (flow database, one corner a session) shows the cause: the reference
   register's early arrival 215.4 ps, the capturing register's late
   arrival 238.4 ps (23.0 ps, most of it the 5% derates on some 230 ps of
   tree), 8 ps uncertainty, -4.5 ps hold time; the data need about 26.5 ps,
   31.5 ps with the 5 ps margin. The port and its wire give 1 ps; an
   ``HB3xp67`` gives 22.1 ps and an ``HB4xp67`` 29.5 ps, so hold repair
   strung two cells (slack +26.0 ps). Means in order: (a) an earlier clock
   tap for the input-port registers within sign-off's bound, (b) delay in
   the port wire, (c) one cell of the largest delay.
3. Port-register offsets, new layout (finish stage of attempt 2 below,
   midpoint of early and late arrival, against the mean of the 3,458
   ``clk_core`` registers; one corner a session):

   =========  ======  ========================  ========================
   Corner     Mean    Stage A (448), min/mean   West band (251), min/mean
   =========  ======  ========================  ========================
   SS         392.2   -18.8 / -8.0 ps           -20.6 / +3.6 ps
   TT         293.7   -14.0 / -4.5 ps           -13.7 / +3.0 ps
   FF         238.4   -11.5 / -2.7 ps           -10.3 / +2.3 ps
   =========  ======  ========================  ========================

   Sign-off bounds port registers at 41.67 ps; with the 5 ps guard, stage
   A may move some 17.9 ps earlier at SS, about 11.5 ps at FF (the tree's
   delay at SS is 1.6 times that at FF). That leaves about 20 ps of the
   31.5 ps to the port wire and cells. The port wire cannot give it: the
   outside driver (``BUFx2``) sees 0.18 fF a micron, some 2 ps for 10 um
   at FF, and the north band is 6.48 um high. So one delay cell a port is
   the least that the plan reaches: 640 cells for ``tx_in`` and ``sym_*``,
   under the target of 697, only if every port needs one cell and no more.
4. Clock tree. Release 1.3's tree draws 3.60 mW in its buffers (1.61 mW
   internal, 2.00 mW on the nets they drive) and 0.31 mW in its gates
   (run record 029, table 1).

2 Attempts
==========

All at commit ``9a77ca4`` plus the change named, on ECO 2's netlist
(``build/sdm_top_sg12_r2/synth/sdm_top.v``, equal byte for byte to ECO
2's synthesis).

===  ===============================================  ======  ========  ========  =======  =========
No.  Change                                           Cells   Area um2  Setup ps  Hold ps  Port hold
===  ===============================================  ======  ========  ========  =======  =========
0    release 1.2's stage set, ECO 2's netlist         18,731  n/a       +52.8     +1.4     n/a
1    0 + ``repair_timing -recover_power 100`` at grt  17,876  2,786.0   +47.5     +1.1     n/a
2    0 + crosstalk cures off                          12,430  2,333.4   +33.7     +5.2     1,637
3    2 + one ``HB4xp67`` as the only delay cell       12,307  2,336.5   +38.1     +5.7     1,523
4    3 + early taps, limit 30 ps at SS, 12 a net      12,293  2,334.1   +37.2     +5.2     1,569
5    3 + early taps, limit 36.6 ps at SS, 24 a net    12,728  2,368.4   +26.3     +5.4     1,988
6    3 + spare flops, ties of 2 gates (adopted)       12,105  2,327.1   +41.4     +6.1     1,344
7    6 + stage A 10 um off its pins in x              12,539  2,381.6   +36.1     +3.3     1,424
8    6 + leaf clusters of 24 sinks within 40 um       12,640  2,372.9   +14.5     +5.0     n/a
===  ===============================================  ======  ========  ========  =======  =========

Port hold counts of attempts 2 to 5 and 7 are a quick count of the cells
named ``hold`` that an input port reaches through buffers and delay cells
alone (a probe script run in the session and not kept in the repository;
the classification also follows logic gates, so the two differ a little);
attempt 6's is the classification's
(``scripts/r2/classify_cells.tcl``). Area n/a: not read for that attempt.

1. Attempt 1: power recovery after the global route's repair swapped
   SLVT cells back to LVT (6.4% to 1.9%) and grew logic area by 90 um2 to
   keep timing; flow hold fell to +1.1 ps, under the 5 ps margin. Not
   kept.
2. Attempt 2: the crosstalk cures off took 6,300 cells out; sign-off's
   ``slack``, ``electrical``, ``clocks`` and ``power`` on this layout
   (``--only``, ``build/signoff_try/r2a``) passed: setup +28.1 ps, hold
   +5.37 ps, 200.38 mW.
3. Attempt 3: the delay-cell list holds ``HB4xp67`` alone, the largest
   delay a cell, so that repair takes one cell where it took HB3 and HB4.
   Kept.
4. Attempts 4 and 5: ``schedule_input_taps`` moved each input-port
   register ahead of its leaf buffer where the predicted offset stayed
   within the limit. At 30 ps only 12 moved (the leaf's delay at SS is
   over 30 ps for most). At 36.6 ps, 240 moved on 10 nets, and the hold
   cells behind input ports rose to 1,988: the moved registers launch
   earlier into stage B and the west band's logic, whose hold then needs
   the delay (stage A to stage B is a wire on M7, dont_touch, with no
   logic), and setup fell to +26.3 ps. Not kept; the procedure is not in
   the flow.
5. Attempt 7 (port wire): each stage A register 10 um from its pin in x.
   ``tx_in``'s hold cells fell from 1,116 to 1,020, but the layout added
   434 cells elsewhere and flow hold fell to +3.3 ps. Not kept.
6. Attempt 8 (clock tree): larger leaf clusters gave 305 and 177 leaf
   buffers against 322 and 199 and a later tree (454.5 ps against 415.5
   ps of latency at the tree stage), which cost 27 ps of setup. Not kept.

3 Result
========

Attempt 6 is release 1.4's layout (commit ``90074ec``; later commits
change make targets and documents). Own checks (working build): abstract
equal to release 1.2's byte for byte; floorplan 17 of 17; channels 11 of
11; pass-through; scan flush of the 8 chains with the 18 spare flops on
them; spare check (18 groups, 180 gates, 90 ties, 18 flops, each flop's D
on its group's tie and its clock on a leaf) and its failing cases; cells
12,105 (80.7% of the 15,000 target), SLVT 1.60%.

Classification (``build/r2_measure/r2``, excerpt
``excerpts/r2_classify.txt``): 3,900 added cells, 454.91 um2; slew 870,
setup 53, hold 1,507 (1,344 behind input ports: ``tx_in`` 898, ``sym_*``
399, ``h*`` 43, others 4), port buffers 116, ties 441, spares 288, clock
625.

Sign-off run 1 (``signoff run signoff/sdm_top_sg12_r2.toml -j 8``, working
build at ``90074ec``): 30 checks passed, ``levels`` and ``record`` failed.
``levels`` read a tile report of an earlier session whose ``frozen``
start file was missing then; ``record`` needs a first run with
``--record``. Figures: cell area 2,327.1 um2 (goal at most 2,590), 200.38
mW (goal at most 200.5), setup +54.153 ps at SS, hold +5.065 ps at FF,
12,105 placed cells.

Sign-off run 2 (``signoff run signoff/sdm_top_sg12_r2.toml --record -j
6``, working build at ``27fffe3``, layout of ``90074ec``), after the tile's
own sign-off run again in this build (SIGNOFF PASS, 30 checks): SIGNOFF
PASS, 31 checks (``excerpts/sdm_top_sg12_r2_signoff_run2.txt``): cell
area 2,327.1 um2, 200.38 mW, setup +54.153 ps, hold +5.065 ps, the same
figures as run 1; ``levels``, ``frozen``, ``faults`` (ECO 2's fault fails
``id_rev``), ``drc``, ``goals`` among the checks; ``record`` wrote the
level's first rows to ``runs/signoff.csv``.

Power by group (``make r2-power`` on run 2's power folder, excerpt
``excerpts/r2_power.txt``), against release 1.3 (run record 029): the
top's own cells draw 19.09 mW against 20.33 mW. Slew and wire-length
buffers 0.53 mW against 1.44 mW (internal and leakage, their nets counted
as wires), registers 6.07 mW against 6.50 mW (fewer upsized flops), hold
cells 0.28 mW against 0.35 mW, other logic 1.09 mW against 0.68 mW (its
drivers now drive the long nets), signal wires 7.55 mW against 7.70 mW,
clock tree buffers 1.61 mW and clock nets 2.16 mW against 1.61 and 2.19
mW.

4 Own checks after sign-off
===========================

1. Flat timing (``make r2-flat-timing``, working build at ``dc88140``,
   excerpt ``excerpts/sdm_top_sg12_r2_flat_clock.txt``): setup +27.16 ps
   at SS, hold +5.06 ps at FF, on sign-off's parasitics, both modes.
2. Clock report (``make r2-clock-report``): boundary registers within
   15.64, 15.23 and 14.81 ps of their tile's mean at SS, TT and FF, flat;
   the tiles' mean 0.96 to 2.07 ps before the top's.
3. Hand-off folder (``make r2-handoff``, working build): 12 SDCs equal to
   the source constraints, the wrong views refused, the manifest's line
   ``# mask set sdm_top_sg12_r2 (release 1.4), all layers``.
4. DRC (``make r2-drc-windows``, excerpt
   ``excerpts/sdm_top_sg12_r2_drc_windows.txt``): sign-off run 2's own draw
   and seeded draws 1 to 3 (``--only drc --seed N``, ``-j 2`` or ``-j 3``
   beside other runs, 1,963 s and 2,715 s for draws 2 and 3) each passed
   ``drc``: no marker beyond the rules that stock blocks break. Together
   they checked 336 of the top's 800 windows (release 1.2: 329). Of the
   target windows: the north band's (stage A's input registers) 38 of 40,
   the west band's (symbol input registers) 28 of 60, and the spare groups'
   36 of 41; the draws are sign-off's sampling, so the rest are unchecked
   and listed by window in the excerpt. No repeater site was planned, so
   no window holds a changed one.
