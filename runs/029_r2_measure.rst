.. ---------------------------------------------------------------------------
.. 029_r2_measure.rst : added cells and power by group of the speed grade's top
.. ---------------------------------------------------------------------------

==========================================================================
Run 029: cells added by the layout and power by group, release 1.3 and r2
==========================================================================

Release 1.2's top places 17,609 standard cells from 8,225 synthesised.
The new implementation ``sdm_top_sg12_r2`` (release 1.4) counts its own
targets from release 1.3's figures (architecture plan, section 11), so
every cell that the layout added is classified first and sign-off's power
is split by cell group. Release 1.3 is release 1.2's
layout with ECO 2's wires and the same cells. Section 2 will give the same
tables for the new top.

Two scripts do the work, with make targets in ``flow/r2_measure.mk``:

1. ``scripts/r2/classify_cells.tcl`` reads a level's stage checkpoints and
   synthesised netlist, each in a session of its own, and the final
   database to classify. It writes ``added_cells.tsv`` (one row for every
   cell that the synthesised netlist lacks), ``cells_all.tsv`` (every
   instance with its origin) and ``summary.txt``. It exits 1 and names the
   cells when an added cell has no stage, no cause or no net class.
2. ``scripts/r2/power_groups.py`` joins ``cells_all.tsv`` and
   ``added_cells.tsv`` with a sign-off power folder's ``instances.tsv``. It
   exits 1 on an instance that it cannot group, on a master that differs
   between the two, and when the groups miss sign-off's figures by more
   than 0.01 mW.

Figures are from the working tree at commit ``9a77ca4`` with this record's
scripts, in ``build/r2_measure/rel13``.

1 Release 1.3 measured
======================

1.1 Rules
---------

Stage. The stage is that of the first checkpoint that holds the cell:
place, tree (``cts``, its own hold repair included), global route
(``grt``), detailed route (``drt``). A hold cell whose master changed
between ``grt.odb`` and ``drt.odb`` counts as trim, and ``first_seen``
keeps the stage that added it.

Cause. The flow's own names come first (``spare_*``, ``port_buffer*``,
``clkdelay_*``), then a tie master (the repair's tie copies take a load's
name with a count), then the repairs' and the tree builder's prefixes:
``load_slew`` slew, ``max_cap`` capacitance, ``fanout`` fanout,
``max_length`` and ``wire`` wire length, ``rebuffer``, ``split``,
``clone`` and ``remap`` setup, ``hold`` hold, ``clkbuf`` clock.

Net class. Each cell is followed through logic, forward to the register,
clock gate, macro and tie pins and output ports that it reaches, and
backward to those that reach it. Registers take the class of their data
path from their unit and name (specification, sections 4.1, 4.3 and 4.4),
tile and SRAM pins from their port names, ports from their group. The
scan pins of registers, ``scan_*`` and ``test_mode`` are scan; clock pins
are clock.
The decision, in order: a clock cell is clock; a register that the flow
added (the new top's spare flops) takes its register's class; any other
cell on a clock net is clock; a tie cell is ties; a cell that drives only scan, reset or clock pins takes
that class; one driven only from ties, reset or scan takes that; else the
data path that it drives, and where it drives two, the one with more load
pins (12 cells, on the net of R1's valid, which feeds the lanes and the LLR
buffer's framing, and on the LLR buffer's row counter); else the data path
it is driven from.

Hold cells behind input ports. A hold cell counts when an input port
reaches it through logic alone, that is, between the port and its first
register, grouped as ``tx_in``, ``sym_*``, ``h*`` and others.

1.2 Commands, inputs and times
------------------------------

The commands were run from the repository root with
``SIGNOFF_HOME=/opt/signoff``. The top Makefile does not yet include
``flow/r2_measure.mk``, so make was given both files:

.. code-block:: text

   make -f Makefile -f flow/r2_measure.mk r2-classify-1.3
   make -f Makefile -f flow/r2_measure.mk r2-power-1.3
   make -f Makefile -f flow/r2_measure.mk r2-classify-check r2-power-check

``r2-power-1.3`` first ran sign-off's power check alone into
``build/r2_measure/signoff_rel13``:

.. code-block:: text

   signoff run signoff/sdm_top_sg12_eco2.toml --only power --out build/r2_measure/signoff_rel13 -j 4

The inputs, with their md5 sums, are listed below.

================================================  ================================
File                                              md5
================================================  ================================
``build/sdm_top_sg12_eco2/final/sdm_top.odb``     18a92a8e0ef7b06b81400b5492236fd6
``build/sdm_top_sg12/synth/sdm_top.v``            725335a1b19d93251c007a1ca5464fdb
``build/sdm_top_sg12/floorplan.odb``              806bd94add69e3b56e5489fbc87c2d45
``build/sdm_top_sg12/power.odb``                  5de6f8b79896f9000f6b8c707ab7b636
``build/sdm_top_sg12/pins.odb``                   af93e31349b2a65484eb449f8d956520
``build/sdm_top_sg12/place.odb``                  27a1905906e0eb7be821547eee55312c
``build/sdm_top_sg12/cts.odb``                    ec170e4f7e3ae9e043da1f5223e26906
``build/sdm_top_sg12/grt.odb``                    72500a6b6ee25a037f359f7d495bdb39
``build/sdm_top_sg12/drt.odb``                    791a9c44ab323f9f55a6ed685f2b78dd
``build/sdm_top_sg12/finish.odb``                 042e0d8d36aa78b7f9128f914857ba13
``signoff_rel13/power/instances.tsv``             87688f5a9b43e215172a7a1bb17033c8
``signoff_rel13/report.json``                     113a7c071757a8248a4194de8e097829
``signoff/sdm_top_sg12_eco2.limits.toml``         14f860719a822f0a595ee6bd626ede69
``build/signoff/sdm_tile_sg12/report.json``       9344301c21f58f7afc43f5dc53f87fd8
``rel13/added_cells.tsv`` (output)                92107d7bbb46b40fd9cef0a11e4d6fa9
``rel13/cells_all.tsv`` (output)                  63ed39276dfe9150d0a962719fbb861c
================================================  ================================

The power-only sign-off run took 89.6 s wall time and 1.92 GB at its peak
on four cores (90 s in its power check), and exited 0 with power_mw
201.52. Its ``instances.tsv`` equals byte for byte the table of release
1.3's sign-off run under ``--release`` (SIGNOFF PASS, run 028), md5
``87688f5a9b43e215172a7a1bb17033c8``; a second power-only run gave the
same file. The classification took 1.3 s wall time
(nine child sessions and its own), the power tables 1.1 s, and the two
checks 4.2 s and 3.1 s.

1.3 Added cells
---------------

Of the final database's 17,609 standard cells, 8,203 are synthesised and
9,406 (867.16 um² of 2,729.83 um²) were added by the layout. Taps and end
caps (7,732), decaps (83,275) and fill (12,642) are counted apart. The
added cells by stage and cause are given below (excerpt
``r2_rel13_classify.txt``).

==============  ======  ======  =====  ======  ======  =====  =====  =====  ======
Stage           Slew    Wire    Setup  Hold    Port    Tie    Spare  Clock  Total
                        length                 buffer
==============  ======  ======  =====  ======  ======  =====  =====  =====  ======
place           2,259   231     94     11      111     435    216    0      3,357
tree            0       0       1      1,660   0       0      0      495    2,156
global route    3,019   615     10     125     0       10     0      0      3,779
detailed route  0       0       0      26      0       0      0      2      28
trim            0       0       0      86      0       0      0      0      86
total           5,278   846     105    1,908   111     445    216    497    9,406
area (um²)      456.07  84.01   16.58  174.28  8.11    19.45  19.42  89.25  867.16
==============  ======  ======  =====  ======  ======  =====  =====  =====  ======

No cell carries a capacitance or fanout name, although placement's repair
reported 54 capacitance violations: the repair names its buffers
``load_slew`` or ``max_length`` whatever the limit, so those two columns
are empty by name and not by measurement. The trim's 86 cells are the 86
port hold cells that the detailed route stage's log reports resized, all
added at the tree stage.

The same cells by net class are given below.

============================  =====  ======  =====  =====  ======  ===  =====  =====  =====  ==========
Net class                     Slew   Wire    Setup  Hold   Port    Tie  Spare  Clock  Total  Area (um²)
                                     length                buffer
============================  =====  ======  =====  =====  ======  ===  =====  =====  =====  ==========
symbol feeders                1,004  59      2      415    2       0    0      0      1,482  118.11
decision return               333    17      0      0      0       0    0      0      350    27.44
LLR write                     1,727  245     36     298    0       0    0      0      2,306  200.91
LLR read and output           221    294     2      57     0       0    0      0      574    51.59
pass-through                  3      0       0      1,069  0       0    0      0      1,072  99.95
format path and broadcaster   1,026  134     16     14     34      0    15     0      1,239  109.41
scan                          861    95      37     54     74      0    0      0      1,121  121.42
clock                         0      0       0      0      0       0    0      497    497    89.25
reset                         93     2       12     1      1       0    0      0      109    10.57
ties                          10     0       0      0      0       445  201    0      656    38.52
============================  =====  ======  =====  =====  ======  ===  =====  =====  =====  ==========

The 15 spare gates in the format path are those that ECO 2 wired in; the
other 165 gates and the 36 spare ties are in ties. The 445 repair tie
copies came at placement (435) and global route (10); 430 of them are named
after SRAM instances and tie SRAM inputs (write data bits written 0 and
write masks). The clock tree has 172 ``BUFx12f``, 150 ``BUFx8`` and 175
``BUFx4`` cells, two of them ``clkdelay`` buffers of the boundary edits.

1.4 Hold cells behind input ports
---------------------------------

The hold cells by input port group, with those before an output port and
between registers, are given below.

===============  =====  =====  ======  ========  ====  =====  ==========
Group            Place  Tree   Global  Detailed  Trim  Total  Area (um²)
                               route   route
===============  =====  =====  ======  ========  ====  =====  ==========
``tx_in``        0      886    0       0         86    972    91.59
``sym_*``        11     395    0       0         0     406    36.84
``h*``           0      13     1       0         0     14     1.20
others           0      2      0       0         0     2      0.19
before outputs   0      0      82      16        0     98     8.17
register inputs  0      364    42      10        0     416    36.30
total            11     1,660  125     26        86    1,908  174.28
===============  =====  =====  ======  ========  ====  =====  ==========

Behind input ports stand 1,394 hold cells, 129.82 um²: 657 ``HB4xp67``,
615 ``HB3xp67``, 121 ``BUFx2`` and one ``BUFx4``. This is the base figure
of the target 'hold cells behind input ports at most half', 697 cells. The
98 before output ports are 97 on ``tx_out`` paths and one on an LLR output.

1.5 Synthesised cells
---------------------

Of the 8,225 synthesised cells, 22 were removed (12 at placement, 10 at
global route; 18 of them ``BUFx2``), 3,841 flops became their scan twins
at the floorplan, and 2,536 were resized: 2,388 at placement, 7 at the
tree and 425 at global route (a cell counts in each stage that changed
it), 136 of them to the other threshold voltage alone. Twelve of the
resized cells are the SRAM clock gates that the flow takes from ``ICGx1``
to ``ICGx4`` at placement.

1.6 Power by group
------------------

Sign-off's power table gives each instance's internal, switching and
leakage power on the workload at 833.333 ps (TT). Switching power is the
charging of a net, wire and load pins together, and sign-off charges it to
the net's driver; it is therefore given as wires: clock wires are the nets
that clock tree buffers and clock gates drive, signal wires all others.
Nets driven by a port belong to no instance and are in neither table nor
total. Sign-off adds 16.0455 mW to each tile (the tile's own run) and the
limits' ``macro_mw`` of 3.0 mW to each SRAM. The groups are given below
(excerpt ``r2_rel13_power.txt``).

============================  =====  ==========  ======
Group                         Cells  Power (mW)  Share
============================  =====  ==========  ======
tiles                         8      128.364     63.70%
SRAMs                         6      52.529      26.07%
clock tree buffers            497    1.607       0.80%
clock gates                   124    0.118       0.06%
clock wires                   --     2.188       1.09%
registers                     3,845  6.495       3.22%
hold cells                    1,908  0.352       0.17%
repair buffers, slew          5,278  1.133       0.56%
repair buffers, wire length   846    0.308       0.15%
repair cells, setup           105    0.032       0.02%
port buffers                  111    0.015       0.01%
ties and spare gates          663    0.000       0.00%
other logic                   4,232  0.675       0.34%
signal wires                  --     7.703       3.82%
total                         --     201.519     100.00%
============================  =====  ==========  ======

With the switching power of the nets they drive, the groups come to:
clock tree buffers 3.603 mW and clock gates 0.309 mW (sign-off's
clock_power_mw 3.912 mW), registers 7.942 mW (sequential_power_mw), hold
cells 0.613 mW, slew buffers 3.235 mW, wire length buffers 0.697 mW,
setup cells 0.056 mW, port buffers 0.042 mW, other logic 3.834 mW (with
these, combinational_power_mw 8.479 mW). Each of these sums, and
power_mw, equals sign-off's figure within 0.0001 mW.

The hold cells behind input ports draw 0.397 mW with their nets (0.285 uW
a cell): ``tx_in`` 0.284 mW, ``sym_*`` 0.112 mW. Among the repair buffers,
the LLR write path's 1,727 slew buffers draw 1.570 mW and the symbol
feeders' 1,004 draw 0.876 mW; the format path's 1,026 draw 0.063 mW, since
the format path rarely switches.

1.7 Against release 1.0
-----------------------

Run 015 counted release 1.0's top with its own rules, so the comparison
below is by figure, not by identical definition.

====================================  ============  ============
Figure                                Release 1.0   Release 1.3
                                      (run 015)     (this run)
====================================  ============  ============
Cells, final                          17,280        17,609
Repair cells (slew, length, setup)    6,118         6,229
Hold cells                            1,865         1,908
  behind input ports                  1,472         1,394
  before output ports                 253           98
Clock tree cells                      476           497
Port buffers                          109           111
Spare gates and their ties            0             216
====================================  ============  ============

1.8 Checks
----------

``tests/run_classify_check.sh`` classifies release 1.3 (exit 0) and two
copies of its final database, each with one foreign ``BUFx2`` added in a
scratch session under ``build/r2_measure/classify_cases``. Both were
refused with exit 1:

.. code-block:: text

   FAIL r2_unknown_cell0 (BUFx2_ASAP7_75t_L): no stage, cause; driven from ties only
   FAIL hold999999 (BUFx2_ASAP7_75t_L): no stage, class; drives {}, driven from {}

``tests/run_power_groups_check.sh`` passes release 1.3 and refuses a power
table with one more instance (exit 1, 'not in the classification') and a
limits file with 2.0 mW for each SRAM (exit 1, power_mw 195.5189 against
201.5189 mW).

Release 1.2's final database gives the same stage and cause for all 9,406
cells; only the 15 spare gates that ECO 2 wired in change class, from
ties to the format path:

.. code-block:: text

   make -f Makefile -f flow/r2_measure.mk r2-classify \
     MEASURE_FINAL=build/sdm_top_sg12/final/sdm_top.odb MEASURE_OUT=build/r2_measure/rel12

1.9 Notes
---------

- The power goal's base. The plan (section 11) puts the goal at about 2%
  of the top's own 55 mW, that is 201.52 mW less 8 x 16.05 mW of tiles and
  6 x 3.0 mW of SRAMs. Sign-off counts each SRAM at its Liberty power, 5.80
  mW on the workload, plus the 3.0 mW of ``macro_mw``, which the limits
  give for IR drop: 52.82 mW for the six. The top's own standard cells draw
  20.33 mW (clock 3.91 mW, registers 7.94 mW, the rest 8.48 mW), so the
  goal of 1 mW under release 1.3 is about 4.9% of the top's cells' power,
  not 2%.
- Capacitance and fanout read 0 by name (section 1.3). The classification
  cannot tell which ``load_slew`` buffers cured a capacitance limit.
- The net class of a cell that drives two data paths is the one with more
  load pins (12 cells). A cell is classed by what it reaches through logic,
  so a repair buffer deep in a shared cone is judged by its own loads only.
- Sign-off's figures rest on the SRAM's typical-only model and on activity
  without cell delays (no glitch power), as its notes say; the power
  figures are estimates to that extent.
- Not run: a whole sign-off run; power at any corner but sign-off's TT.
