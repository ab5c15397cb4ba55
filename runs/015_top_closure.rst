.. ---------------------------------------------------------------------------
.. 015_top_closure.rst : port buffers and the top's hold cost
.. ---------------------------------------------------------------------------

=============================================
Run 015: port buffers and the top's hold cost
=============================================

The first whole sign-off run of the top read run 014 and failed
``electrical`` on its port buffers:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 59 s
           fail port_buffers: 27 ports meet logic with no buffer or pad between: haddr[0], haddr[10], haddr[11], haddr[1], haddr[2] and 22 more

Run 014 also carried 6,126 hold cells, 30% of its 20,628 cells. Run 015 is
``make sdm_top-layout`` with the fixes below, on the synthesized netlist of
00:55 UTC (8,288 cells; run 014 read that of 23:43 UTC, 8,273 cells) and the
tile's views of 00:21 UTC. Its layout is the one in ``build/sdm_top/final``.

1 Port buffers
==============

Of the top's inputs, the AHB-Lite address and control, ten ``hwdata`` bits,
``sym_vld``, ``sym_sof`` and ``test_mode`` reach logic gates straight from
their ports. The place stage now queries every port net after the chains
are stitched: an input passes where all its loads are buffers, inverters,
hold cells or registers, and an output passes where a buffer or an inverter
drives it. Clock ports, the 23 unread inputs and the 13 tied outputs are left
out. Each port that fails gets a ``BUFx2`` by ``insert_buffer`` (an input's
after the port, an output's in front of the port alone), before
``repair_design``, which sizes and places it.

109 ports got a buffer (``reports/place_port_buffers.rpt``): 31 AHB-Lite,
strobe and test inputs that reach logic gates (the 27 of the failure among
them), the 40 ``scan_out`` ports (driven by a chain's last flop or by a tile
pin), the 32 ``scan_in`` ports that go to tile pins, ``scan_en`` and
``rst_n``, whose nets reach tile pins and logic before the repair, and four
``hrdata`` bits driven by logic. The pass-through and symbol ports meet
their own stage A and R1 registers and got none; the wires from stage A to
stage B stay unbuffered.

In a first trial the setup repair of the place stage removed 18 of the new
buffers (``port_buffer12`` and others were gone when the stage set them
``dont_touch``). The buffers are now held by ``set_dont_touch`` once
``repair_design`` has sized them.

2 Hold cost
===========

2.1 Where the cells were
------------------------

Each hold cell of run 014 was followed forward to the endpoints that it
feeds and back to the cell or port that drives it. The groups, and the
least hold slack over SS and FF at each endpoint behind hold cells, were as
follows.

===========================  ======  ====================================
Endpoint group               Cells   Median slack with the cells in place
===========================  ======  ====================================
Input ports (``tx_in``)      1,667   49.5 ps
Input ports (``sym_in``)     680     46.1 ps
SRAM inputs                  1,560   51.5 ps
Scan inputs                  1,192   26.4 ps
Output ports                 634     40.6 ps (``tx_out``)
Register inputs              368     57.4 ps
===========================  ======  ====================================

No hold cell stood before a tile input. The hold margin is 5 ps, so most
ends carried a cell or two more than they needed. ``tx_in[263]`` had four
cells, with +136.5 ps of hold slack at SS and +68.0 ps at FF.

2.2 Causes
----------

1. The router's hold repair pads ends that already meet the margin unless
   told otherwise, and the flow repairs hold three times (tree, global
   route, extracted wires). In run 014 the global-route stage found 152 ends
   under the margin and added 2,501 hold cells. The four cells of
   ``tx_in[263]`` came from all three stages (``hold4050``, ``hold4051``,
   ``hold9458``, ``hold10045``).
2. The SRAM gates are balanced as register sinks, so each SRAM clock pin was
   clocked 51.3 ps after the registers' mean by the gate's own delay, and
   the SRAM's view asks 50 ps of hold. The SRAM inputs had 306 ps of setup
   slack at SS.
3. The chains were stitched by location alone. Of 3,833 scan links, 1,813
   joined flops on different clock leaves, and 885 of these had hold cells
   at their scan input; none of the 2,020 links within one leaf had any. 871
   of the 885 joined flops behind different clock gates.
4. Port budgets count from the registers' mean arrival, with the early
   derate on the reference register's clock and the late one on the capture
   register's, and no common path between them. At ``tx_in[263]`` on run
   015, FF, the data must arrive 43.7 ps after the reference clock: 8 ps of
   uncertainty, 5.0 ps of hold time, and 30.7 ps between the two clock
   arrivals, of which the 5% derates make about 20 ps. This is the
   specification's budget itself. It costs each port register one to two
   delay cells and is left as it is.

The reference pin of the port budgets was checked too: on run 014, reading
the constraints before or after the extracted wires moved the slacks of
``tx_in[263]`` and ``sym_in[5]`` by under 1.2 ps, so the pin choice is no
cause.

2.3 Fixes
---------

1. Hold repair pads only ends under the margin (``-hold_missed_only`` in
   ``tools/pnr/top_hold_options.tcl`` and in the extracted-wire repair). The
   margin stays 5 ps.
2. After the tree, each SRAM gate takes its clock one tree level higher at a
   time, until its SRAM pin is clocked at least 50 ps (the SRAM view's hold
   time) before the registers' mean (``raise_sram_gates``). Every gate went
   up three levels.
3. Each chain keeps its strip of flops, but runs through them gate by gate:
   the flops behind one clock gate in snake order, the gates in the snake
   order of their middle flop (``gate_snake_order``).
4. The tree's trunk is built of ``BUFx12f`` (``-tree_buf``). With fixes 1
   to 3 alone, a trial on the same netlist got a trunk of ``BUFx4`` cells on
   long wires from the tree builder; it reached ``u_tile0``'s clock pin at
   354 ps where run 014 had 225 ps, and the registers' mean rose to 473.6 ps
   at the final stage. That trial ended with 1,874 hold cells and
   +100.4 ps of setup slack at SS.

No budget, uncertainty, derate or margin was changed.

3 Before and after
==================

The table compares run 014, the flow of run 014 on run 015's netlist
(marked "same netlist", built in a scratch copy of the committed flow), and
run 015. Timing is the flow's own, on extracted wires, SS with 5% derates;
arrivals are the latest at any corner (``reports/finish_clock_arrivals.rpt``).

==================================  ===========  ============  ===========
Figure                              Run 014      Same netlist  Run 015
==================================  ===========  ============  ===========
Hold cells                          6,126        7,140         1,865
  input ports                       2,365        1,415         1,472
  SRAM inputs                       1,560        1,455         19
  scan inputs                       1,192        1,435         67
  output ports                      634          2,398         253
  register and gate inputs          368          432           54
Cells, final                        20,628       22,113        17,280
Repair buffers                      5,304        5,762         6,118
Clock tree cells                    490          502           476
Port buffers                        0            0             109
WNS at SS                           +71.9 ps     +116.6 ps     +116.6 ps
Worst hold (FF)                     +5.8 ps      +8.1 ps       +5.0 ps
Registers' mean arrival             344.2 ps     387.5 ps      352.8 ps
SRAM pins after the register mean   +51.3 ps     +47.5 ps      -51.5 ps
Port registers from the mean        20.4 ps      25.6 ps       28.8 ps
Edges into the router's reserve     1            n/r           5
Router violations, final check      0            0             0
==================================  ===========  ============  ===========

The same netlist moved the tree builder's result by itself: with run 014's
flow, the hold cells rose from 6,126 to 7,140 and moved from input ports to
output ports. Against either, the cells before SRAM inputs, scan inputs and
register inputs fell by over 95%. The input ports kept theirs (section 2.2,
item 4). Their ends still keep a median of 29.0 ps (stage A) and 31.7 ps
(R1) of hold slack at FF, about one delay cell (24 to 26 ps at FF) over the
margin: the cells were added on the tree stage's placement estimates, which
gave 64 sampled stage A ends about 10 ps less slack than the extracted
wires do. The 180 ``tx_out`` ends with hold cells, added on global routes,
keep a median of 39.9 ps. Neither is mended here.

The stages of run 015 gave the following.

=============  ==========  ======  ==========  ============  ===========  =======
Stage          WNS at SS   TNS     Worst hold  Hold cells    Violations   Cells
=============  ==========  ======  ==========  ============  ===========  =======
Placed         +275.8 ps   0       -7.8 ps     5             -            11,047
Clock tree     +120.7 ps   0       +5.2 ps     1,558         -            13,086
Global route   +113.7 ps   0       +5.1 ps     271           -            17,249
Final          +116.6 ps   0       +5.0 ps     31            0            17,280
=============  ==========  ======  ==========  ============  ===========  =======

Hold cells are those that each stage added. Hold at placement is before any
hold repair. The global route judged the placement routable (the tightest
area at 108% of what detailed routing fills with ease); five gcell edges
went one track into the 15% reserve. ``make sdm_top-layout`` took 68 s on 4
threads from the floorplan to the GDS (detailed route 38 s, 1.25 GB at
most). The final DEF is byte for byte the one that the sign-off lines of
section 4 read.

Of the 830 cells between stage A and the wires to stage B, 382 are repair
buffers on stage A's QN nets, where run 014 had none; all stand in the north
band, and the wires to stage B stay unbuffered on M7.

4 Sign-off lines
================

``signoff run signoff/sdm_top.toml --only electrical,slack,clocks,structure
--out build/sdm_top_closure/check2 -j 4`` on run 015 printed (01:33 to 01:36
UTC):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 18 s
   FAIL  electrical   13 of 14 items passed, 64 s
           fail pending/port_buffers: nothing fails under the pending row sdm_top:electrical:port_buffers: remove the row
   PASS  slack        42 of 42 items passed, 64 s
   PASS  clocks       16 of 16 items passed, 172 s
   figures: period_ns=0.92593 setup_slack_ns=0.1199 hold_slack_ns=0.004182

The port-buffer item itself passed (``0 ports meet logic with no buffer or
pad between``); the check fails only because ``signoff/pending`` still
lists it. In both modes the worst setup slack is +119.9 ps at SS
(``tx_in[172]``) and the worst hold slack +4.2 ps at FF, on a scan link of
stage B; the worst output hold is +29.0 ps at FF (``tx_out[74]``). Port
registers lie within 23.6 ps of the mean at SS (limit 46.3 ps), and the
worst clock-pin slew at TT is 32.2 ps (limit 60 ps). The whole run 1 of run
014 had read +76.0 ps and +6.1 ps.

5 Checks
========

1. ``make sdm_top-check-floorplan`` on the placed layout: 17 passed, 0
   failed, utilization not judged (the specification sets none for the
   top). West and south pins are held to their edge and layer in any order,
   ``tx_out`` and ``llr_out`` in order. On a copy with ``hsel`` moved to the
   west edge and ``tx_out[10]`` and ``tx_out[11]`` swapped, it failed
   ``pins_south`` and ``pins_clear`` and exited 1.
2. ``make sdm_top-check-channels``: 11 items, 0 failed.
3. ``make sdm_top-check-pass-through``: 7 items passed, least M7 share of a
   bus wire 0.986.
4. ``make sdm_top-check-scan``: the routed netlist with the kit's cell
   models, tiles as port-only stand-ins and the SRAMs' behavioural model
   shifted 512 bits through each of the top's eight chains at 10 ns: 8
   passed, 0 failed (seven of 494 flops, parity 0; one of 383, parity 1).
   On a copy with one flop of chain 35 taking its scan input from a
   constant it failed chain 35 (234 of 512 bits wrong) and exited 1. The
   tile's flush on the tile's netlist still passes 4 of 4 with the
   extended script.
5. ``make sdm_top-views`` wrote ``sdm_top.lef`` and ``sdm_top_{ss,tt,ff}.lib``,
   each in a session of its own.

Not run on run 015: the whole sign-off, and with it equivalence, DRC, LVS,
routing, power and drop, and the gate-level bench. The port buffers and the
new chain order change the netlist that ``equiv`` compares.
