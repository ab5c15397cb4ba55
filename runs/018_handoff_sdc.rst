.. ---------------------------------------------------------------------------
.. 018_handoff_sdc.rst : hand-off SDC with numbers, and its check
.. ---------------------------------------------------------------------------

===================================================
Run 018: hand-off SDC and its faithfulness check
===================================================

The source constraints count every port budget from a register clock pin
that a procedure of the sign-off install picks on the routed tree, so chip
integration cannot read them without the install. Run 018 writes the
constraints of each level, mode and corner as plain SDC with the budgets as
numbers, times each file against the source constraints, and builds the
hand-off folder (``make handoff``, ``flow/handoff.mk``). The scripts are
``scripts/write_handoff_sdc.tcl`` and ``scripts/check_handoff_sdc.tcl``
(OpenSTA 3.1.0, four threads). The layouts are those of tile layout run 010
and top layout run 015, as in run 016. The results are written up in the
integration notes (Rigaudon-SDM integration notes, sections 1 to 3).

1 How the timer applies a reference pin
=======================================

An exploratory session of the tile in ``func`` at SS read the routed netlist, the SPEF
and ``constraints/sdm_tile.sdc`` and reported one path of each kind. The
reference pin was ``u_trees.llr_difference[6][2]$_DFF_P_/CLK``, with a rising
arrival of 164.6458 ps early and 193.7231 ps late. The lines below are from
the four reports.

.. code-block:: text

   -- input sym_in[0], max
     1.4619  193.7231 ^ u_trees.llr_difference[6][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   180.0000  373.7231 ^ input external delay
   -- input sym_in[0], min
     1.0913  164.6458 ^ u_trees.llr_difference[6][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -5.0000  159.6458 v input external delay
   -- output dec_out[0], max
     1.4618 1119.6490 ^ u_trees.llr_difference[6][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -28.0000 1091.6490   clock uncertainty
     0.0000 1091.6490   clock reconvergence pessimism
  -110.0000  981.6490   output external delay
   -- output dec_out[0], min
     1.0913  164.6458 ^ u_trees.llr_difference[6][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0000  172.6458   clock uncertainty
     0.0000  172.6458   clock reconvergence pessimism
    45.0000  217.6458   output external delay

A ``-max`` delay thus counts from the late arrival of the pin's rising edge
and a ``-min`` delay from its early arrival, for rising and falling data
alike, with no reconvergence credit against the capturing or launching
register. The falling arrival (664.48 ps late) is not used.

2 First writer
==============

The first writer added the arrival to every delay. Its file for the tile in
``func`` at SS was refused by the check, as below.

.. code-block:: text

   sdm_tile  func   SS   29.46   29.46   22.18   22.18   0   0   14454   387.4462  differ
   DIFF sdm_tile func SS endpoint_setup: 55 of 7019 differ, largest 387.4462 ps, first dec_out[0] 552.5677 against 165.1217
   DIFF sdm_tile func SS port_min_fall: 55 of 104 differ, largest 329.2916 ps, first dec_out[0] 140.993057 against 470.284637

The 55 ports that differ are the outputs, and 387.4462 ps is twice the late
arrival. The timer takes an output delay from the capture edge, so the
arrival must be taken from an output budget, not added to it. The worst
slacks were equal, since both are register paths inside the tile. The
writer now adds the arrival to input delays and takes it from output
delays, and the same case compares equal to 0.0002 ps.

3 Final run
===========

3.1 What was run
----------------

``make handoff`` at commit ``23966c7``, from an empty ``build/handoff/`` and
``build/handoff_work/``, on 2026-12-23 from 07:45:23 to 07:54:46 UTC, with
four threads a session. No layout stage was redone. The phases took the
times in the following table; the machine was also running a sign-off run
and a flat timing run of another build.

================================================================  ==========
Phase                                                             Wall time
================================================================  ==========
Level targets and copies (views, checks, scan flush of both)      about 21 s
12 SDC files, one session each (12 to 18 s)                       3 min 3 s
24 check sessions (9 to 18 s each)                                5 min 13 s
Comparison and manifest                                           1 s
Check on wrong views (4 sessions)                                 45 s
Total                                                             9 min 23 s
================================================================  ==========

A second ``make handoff`` with nothing changed rewrote no copy, SDC or
check report and took 1 min 3 s (level targets, manifest and the wrong
views). After a comment change to the check script, ``make handoff`` at
commit ``8685436`` (07:58:40 to 08:04:53 UTC) reran the 24 check sessions
and the wrong views in 6 min 13 s and gave the same table and results.

3.2 Results
-----------

All 12 cases compare equal. The table below is ``handoff_check.rpt``.

.. code-block:: text

   level     mode   corner  setup src  setup h/o   hold src   hold h/o   unc.   unc.     rows    largest  verdict
   sdm_tile  func   SS          29.46      29.46      22.18      22.18      0      0    14454     0.0002  equal
   sdm_tile  func   TT         278.78     278.78      13.07      13.07      0      0    14454     0.0002  equal
   sdm_tile  func   FF         413.24     413.24       7.12       7.12      0      0    14454     0.0002  equal
   sdm_tile  shift  SS        7736.64    7736.64      22.18      22.18      0      0    14454     0.0001  equal
   sdm_tile  shift  TT        7813.40    7813.40      13.07      13.07      0      0    14454     0.0010  equal
   sdm_tile  shift  FF        7856.05    7856.05       7.12       7.12      0      0    14454     0.0001  equal
   sdm_top   func   SS         115.75     115.75      14.99      14.99      0      0    25315     0.0003  equal
   sdm_top   func   TT         207.51     207.51      10.54      10.54      0      0    25315     0.0003  equal
   sdm_top   func   FF         254.20     254.20       4.73       4.73      0      0    25315     0.0002  equal
   sdm_top   shift  SS         739.05     739.05      14.99      14.99      0      0    25313     0.0001  equal
   sdm_top   shift  TT         798.21     798.21      10.54      10.54      0      0    25313     0.0001  equal
   sdm_top   shift  FF         830.64     830.64       4.73       4.73      0      0    25313     0.0001  equal
   PASS hand-off SDC: 12 cases equal

The ``sdm_top`` rows are estimates: the SRAM has a typical view only. The
worst slacks equal those of run 016 on the flow set (tile 29.46 ps setup at
SS, top 14.99 and 4.73 ps hold at SS and FF).

3.3 Wrong views
---------------

``tests/run_handoff_check.sh`` gave the lines below.

.. code-block:: text

   PASS tile_right: accepted
     sdm_tile  func   SS   29.46   29.46   22.18   22.18   0   0   14454     0.0002  equal
   PASS tile_ff_sdc_at_ss: refused, 9 difference lines
     DIFF sdm_tile func SS hold_worst_slack: source 22.1840, hand-off -39.9720
     DIFF sdm_tile func SS port_max_rise: 104 of 104 differ, largest 82.2852 ps, first cfg_addr[0] 574.385925 against 656.671082
   PASS tile_input_10ps: refused, 3 difference lines
     sdm_tile  func   SS   29.46   29.46   22.18   22.18   0   0   14454    10.0001  differ
     DIFF sdm_tile func SS endpoint_setup: 114 of 7019 differ, largest 10.0001 ps, first cfg_address[0]$_DFF_P_/D 566.4139 against 556.4139
   PASS top_ff_sdc_at_ss: refused, 10 difference lines
     DIFF sdm_top func SS setup_worst_slack: source 115.7464, hand-off 65.0630
     DIFF sdm_top func SS hold_worst_slack: source 14.9884, hand-off -79.2551

The 10 ps move of the ``cfg_*``, ``rst_n`` and ``sym_*`` budget leaves both
worst slacks of the tile unchanged; only the endpoint and port tables see
it. Four more bad inputs were given to the comparison by hand and each
failed with exit 1: a missing report, a report without its
``hold_worst_slack`` line, one without the ``port_min_fall`` table, and one
without a single port row. A hand-off session on a missing SDC failed with
exit 1 and left only ``check.rpt.failed``.

3.4 On the top's trimmed clock tree
-----------------------------------

After main's top clock tree with trimmed tile clock pins was merged (commit
``1f08281``), ``make handoff`` ran again from 08:05:40 to 08:12:25 UTC
(6 min 45 s). The tile was laid out again from its floorplan and gave the
same netlist and SPEF byte for byte, so no tile SDC was rewritten. The top
was laid out again (netlist SHA-256 beginning ``5229ae6dd8d999fb``), its six
SDC files were rewritten, and all 12 cases compared equal, with a largest
difference of 0.0020 ps. The top's ``clk_core`` reference moved to
``u_lane3.u_feed.cfg_addr[5]$_DFF_P_`` at SS (late 353.0967 ps) and
``u_lane0.u_feed.cfg_wdata[3]$_DFF_P_`` at FF (late 217.8624 ps). The top's
worst setup and hold slacks became 116.28 and 14.99 ps at SS, 207.04 and
11.48 ps at TT, and 254.51 and 4.73 ps at FF in ``func``, the same for the
source constraints and the hand-off files. The wrong views were refused as
before.

4 Not checked
=============

1. Sign-off's own reading of the source constraints leaves the macros'
   clock pins out of the mean (Rigaudon-SDM timing across the levels,
   section 4, item 4), so its top reference may lie a few tenths of a
   picosecond from the one that these files carry. No sign-off run was made
   to measure it.
2. Only OpenSTA timed the files. The synthesis tool's SDC reader read three
   of them (``sdm_tile_func_ss.sdc``, ``sdm_top_func_ff.sdc``,
   ``sdm_top_shift_ff.sdc``) with their netlists without a warning; its
   timing was not compared.
3. The sessions read the kit's sequential library with the clock-gate
   condition taken off, as flat timing does. The files were not timed with
   the stock library.
