.. ---------------------------------------------------------------------------
.. verification.rst : Rigaudon-SDM verification plan and results
.. ---------------------------------------------------------------------------

=========================
Rigaudon-SDM verification
=========================

Rigaudon-SDM is verified at its ports by two self-checking benches, one per
hardened level, against a bench reference of the function of the
Rigaudon-SDM specification, section 2. The tile bench drives ``sdm_tile``
cycle by cycle. The top bench drives ``sdm_top`` with eight lanes of symbols,
an AHB-Lite master and both clocks, and checks every decision, every LLR of
every full frame, every AHB-Lite response and the pass-through bus. The same
runs serve ``make test-tile``, ``make test-top`` and the sign-off bench,
coverage and mutant checks. Every figure below names the run that made it.
All runs were made on 2026-12-23 on the RTL of that day.


1 Benches
=========

1.1 Reference
-------------

``tb/sdm_tb_ref_pkg.sv`` holds the bench reference. ``demap`` forms the point
metrics, subset minima, slot sums, minimum trees, LLRs and decision of one
symbol under one format, in the integer arithmetic of the specification,
section 2, at the RTL's ``METRIC_W``. ``demap_exhaustive`` searches all 128
labels instead. The tile's random runs compare the two on every symbol, so
the reference's trees are checked against the max-log definition itself.

The reference model (``model/sdm_model.py``) is separate from the bench
reference. Its 61 tests (``make test-model``) passed. It writes the four
vector files ``tests/cases/tile_vec_a.mem`` to ``_d.mem`` (``make
vectors``), 41 format words and 1,024 symbol records each. A regeneration
into a scratch folder gave files identical to the committed ones. The tile's
``vectors`` run applies each file's format, streams its symbols, and checks
the tile's outputs against the file and the bench reference against the file.
The cases are listed below.

======  =========================================================  =========
File    Format                                                     LLR_SHIFT
======  =========================================================  =========
a       random 4D-128 alphabet, all 8 slots valid                  2
b       3 valid slots sharing one class bit, one empty class tree  0
c       repeated points and pairs, ties on most symbols, symbols   7
        at the coordinate extremes, class bit 1 tree empty
d       no valid slot                                              5
======  =========================================================  =========

1.2 Tile bench
--------------

``tb/sdm_tile_tb.sv`` models the tile at its ports as the Rigaudon-SDM
interface, section 2.4, states it. The shadow and active formats follow the
broadcast port, the token makes the symbol in the ``cfg_apply`` cycle the last
under the old format, and ``rst_n`` acts one edge after it is sampled. In
every cycle after reset has acted the bench checks ``dec_vld`` and
``llr_vld`` against the model, ``dec_out`` and ``llr_out`` bit for bit on a
valid cycle, and that both hold between valid cycles. The runs are listed
below, with the cycles of the ``make test-tile`` run.

.. list-table:: Tile bench runs
   :header-rows: 1
   :widths: 20 60 10 10

   * - Run
     - Content
     - Cycles
     - Results
   * - ``vectors``
     - The four vector files of section 1.1, one format each.
     - 4,383
     - 4,096
   * - ``random``, seeds 1 and 2
     - 24 random formats (repeated points, no, one or duplicated valid
       slots, every shift), written to the shadow while symbols still run
       under the active copy, then a saturated format. Then the tie traffic
       of section 1.4, 64 formats of 128 symbols. Every symbol is also
       checked against the exhaustive search.
     - 16,998 and 17,149
     - 11,966 and 12,454
   * - ``apply_traffic``, seed 3
     - 60 applies under full-rate traffic between four formats that differ
       in valid slots, subset choices and shift. Some applies enter with an
       invalid symbol, some back to back.
     - 1,299
     - 1,016
   * - ``cfg_idle``, seed 4
     - Three formats written and applied with ``sym_vld`` low, a long idle,
       a burst, silence, then a single symbol. The valids must fall after
       each burst.
     - 1,276
     - 601
   * - ``reset``, seed 5
     - Reset in mid-traffic for 44 cycles, writes in the first cycles after
       reset, reset acting as the token enters each of T0 to T9, reset with
       the shadow half written, applies that fall in reset, and reset in a
       stream with gaps.
     - 1,796
     - 945
   * - ``workload``, seed 6
     - 2,500 symbols at full rate. Prints ``symbols_per_cycle`` 1.0000 and
       ``llrs_per_cycle`` 7.0000.
     - 2,619
     - 2,500

1.3 Top bench
-------------

``tb/sdm_top_tb.sv`` drives both clocks, ``clk_core`` at the period that
sign-off passes (0.925926 ns) and ``clk_fab`` at 2.5 ns, with their edges on
different picoseconds. It keeps a register model of the AHB-Lite slave and a
model of the formats in the tiles. An APPLY opens an epoch in which a symbol
may match the old or the new format. Every symbol must match one of them in
all eight lanes at once, the switch must happen once, and every symbol sampled
once BUSY has read 0 must match the new format. The frame model follows the
Rigaudon-SDM interface, section 7, and the read order of section 7.2 is
checked slice by slice. The reset model follows the interface, section 8.
The runs are listed below, with the cycles of the ``make test-top`` run.

.. list-table:: Top bench runs
   :header-rows: 1
   :widths: 18 62 10 10

   * - Run
     - Content
     - ``clk_core`` edges
     - Frames read
   * - ``workload``, seed 1
     - 40 full-rate frames on all lanes. Prints ``symbols_per_cycle``
       8.0000, ``llrs_per_cycle`` 56.0000 and ``decision_latency_cycles``
       12, and fails if the latency varies.
     - 2,914
     - 40
   * - ``ahb``, seed 2
     - Reset values, every register written and read back, read-only and
       write-only registers, unmapped, unaligned and non-word transfers, IDLE
       and BUSY transfers, SEQ back to back, ERROR with the next transfer
       kept and cancelled, another slave's wait states, FRAME_ERR clear,
       APPLY with format writes in the snapshot wait and APPLY while BUSY,
       then 300 random transfers (530 OKAY, 149 ERROR).
     - 3,437
     - 0
   * - ``apply``, seed 3
     - Five polled applies and six unpolled ones (format writes in the
       snapshot wait, APPLY while BUSY) under full-rate traffic, then applies
       with gaps and with the stream stopped (17 applies).
     - 3,707
     - 47
   * - ``frames``, seed 4
     - Valid cycles before any ``sym_sof``, ``sym_sof`` with ``sym_vld``
       low, frames back to back and with gaps, restarts inside a frame and
       on its last cycle, ``sym_sof`` on consecutive cycles, restarts during
       a read, FRAME_ERR set and cleared. Then the tie traffic of section
       1.4, 64 formats of 2 frames each.
     - 29,037
     - 144
   * - ``reset``, seed 5
     - Reset of 40 ns in mid-traffic, an AHB-Lite transfer on the second and
       third ``clk_fab`` edges after release, STATUS and APPLY right after
       reset, reset in a snapshot wait state and in an ERROR response, reset
       in each of the 74 ``clk_core`` cycles of an apply, ``clk_core`` held
       in reset while ``clk_fab`` runs, and ``clk_fab`` held in reset while
       frames run.
     - 18,884
     - 48
   * - ``passthrough``, seed 6
     - ``tx_in`` random every cycle, with a reset on the way. ``tx_out``
       is checked in every cycle, in and out of reset.
     - 1,113
     - 0

1.4 Tie traffic
---------------

A fault in the least significant bit of a comparator input in the minimum
trees changes an output only where the comparator's later input is the least
of its tree, is even, and the earlier input is exactly one above it. The
comparator then passes a value one too high. Random formats and symbols
almost never meet that case, so both benches add tie traffic.

1. Each alphabet point is drawn from the 3 x 3 grid of alphabet steps around
   the origin, so point metrics are small and points repeat
   (``tie_format`` in ``tb/sdm_tb_ref_pkg.sv``).
2. The first 56 formats leave exactly two slots valid, each of the 28 pairs
   of slots twice, with distinct subset pairs. Their sums meet only at the
   comparators where those slots join, in every tree.
3. Eight more formats have 100%, 75%, 50% or 35% of their slots valid.
4. LLR_SHIFT is 0, except in four of the last eight formats (1), so every
   change of one in a difference reaches the pins.
5. Symbols lie within 2 input steps of a random point of the format in both
   coordinates. The tile's random runs keep their extreme symbols, 3 in 16.

In the top's ``frames`` run, 114,355 of the 458,752 LLRs of the tie traffic
were 1 or -1 and 161,876 were 0. The run fails when fewer than a tenth are 1
or -1. A copy of the bench with symbols drawn at random instead gave 12,458
and failed that check.


2 Results
=========

2.1 Bench runs
--------------

``make test-tile test-top xcheck`` passed every run. The run times, one
thread a run, are listed below.

=====  ====  ==================  =========================================
Level  Runs  All runs (s)        Longest run (s)
=====  ====  ==================  =========================================
Tile   7     0.41                0.11 (``random``, seed 1)
Top    6     1.98                0.78 (``frames``, seed 4)
=====  ====  ==================  =========================================

Sign-off's bench check (``signoff run signoff/sdm_top.toml --only
design,bench,coverage,mutants -j 4`` and the same for ``sdm_tile``) passed
every run at both levels and measured 2.07 s of RTL simulation at the top and
0.51 s at the tile, against the 40 s that sign-off allows for all runs of a
level. Its design check found 6 and 7 runs (at most 12), no parameter
override, no reference inside the design, no DPI call and no file write.

2.2 Coverage
------------

Sign-off's coverage check, in the same runs, gave the figures below. Four
points in constant functions or in code that constants switch off are not
counted at each level.

=====  ==================  ==================
Level  Lines               Branches
=====  ==================  ==================
Tile   263 of 263, 100%    48 of 48, 100%
Top    544 of 544, 100%    146 of 146, 100%
=====  ==================  ==================

2.3 Mutants
-----------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and requires 85% and 70% caught. The draw is sign-off's default,
and neither the draw nor the RTL was changed. The results are listed below,
before the tie traffic (``--only mutants``) and with it.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Draw
     - Before the tie traffic
     - With the tie traffic
   * - Tile
     - All modules
     - 30 of 30, one more proved equivalent
     - 30 of 30, one more proved equivalent
   * - Tile
     - Control logic
     - 20 of 20
     - 20 of 20
   * - Top
     - All modules
     - 27 of 30, two set aside
     - 28 of 30, two set aside
   * - Top
     - Control logic
     - 20 of 20
     - 20 of 20

The tile's equivalent mutant inverts bit 0 of a square in the point metric.
The sum of two squares is 0, 1 or 2 modulo 4, so the shift by 2 drops the
change, and sign-off proved that no output moves. The top's mutant check took
495 s of the 8 min 16 s sign-off run, and the tile's 86 s of 1 min 27 s.

2.4 Survivors and mutants set aside
-----------------------------------

Each mutant of the top's draw that the earlier bench did not catch is
described below, with the reasoning from the RTL and the specification.
Mutants 8, 17, 5 and 29 were also run by hand against the six top runs, from
the sign-off draw's own mutated netlist, from an all-ones start and from
random starts with seeds 1 to 4. Every one of those 120 runs passed, which is
consistent with the reasoning but does not prove it. No tool proved any of
the four equivalent.

Mutant 30, ``rtl/sdm_tile_min_trees.sv`` line 24, caught. Bit 0 of
``class_sum_cy[7][1][0]`` is inverted at the compare of the second leaf
comparator of ``u_tile2.u_trees.next_y_half[1][0][1]``. It needs the sum of
slot 7 to be the least of its tree and even, and the sum of slot 6 exactly
one above it. No run reached that case before the tie traffic. The
``frames`` run now fails on it with 16 LLR errors in lane 2, LLR 1. The same
fault, planted by hand in a scratch copy of the RTL, passed all six runs of the
earlier bench and failed the new ``frames`` run with the same 16 errors.

Mutant 8, ``rtl/sdm_top_lane_feed.sv`` line 29, no port-level test found.
``u_lane2.u_feed.cfg_we`` takes 1 instead of ``broadcast_we`` outside reset,
so tile 2's shadow is written in every cycle with the lane register's
``cfg_addr`` and ``cfg_wdata``. Those registers load only with a broadcast
word, so they hold the word last broadcast, or a stale one after a reset, or
their start value. The tile's active copies load only from the shadow, and
only on an apply token. The broadcaster sends a token only after all 41 words
in address order, with word 40 last. While it sends word k the extra write is
word k again, and afterwards it repeats word 40 with the same data. Every
shadow word of tile 2 therefore equals every other tile's when a token
arrives, whatever was written before. Reset clears the shadow and drops any
token, and the next token again follows a whole broadcast.

Mutant 17, ``rtl/sdm_top_format_sync.sv``, no port-level test found.
``snapshot_load`` ignores ``broadcast_busy``, so an apply request that reaches
``clk_core`` during a broadcast would reload the snapshot. A request edge
comes from an accepted APPLY or from the ``clk_fab`` reset clearing the
request toggle. An APPLY is accepted only with BUSY at 0, and BUSY clears only
when the done toggle, sent one edge after the broadcaster returns to idle, has
crossed into ``clk_fab``. The request edge of such an APPLY crosses back
later still, so it never meets a broadcast. A reset edge can meet one, since
``clk_fab`` acts on the first edge after ``rst_n`` falls and the core's format
logic on the fourth ``clk_core`` edge. In that window the mutant may reload
the snapshot and flip the snapshot toggle. The core reset then clears the
toggle and the broadcaster, the ``clk_fab`` synchroniser is held in reset
for at least 16 cycles, and the at most two words sent from the reloaded
snapshot reach the tiles' shadows while the tiles are in reset. The snapshot
registers carry no reset but are loaded again by the next accepted APPLY, on
the edge on which the broadcaster starts, before it reads them.

Mutant 5, ``rtl/sdm_tile.sv`` line 61, set aside by sign-off and not proved,
no port-level test found. The write enable of ``u_tile4.stage_token[4]`` is
stuck at 1, so in reset the token moves from T3 to T4 instead of clearing.
Reset also clears ``stage_token[5]``, so a token reaches T6 and loads
LLR_SHIFT only after a reset of a single tile edge, which the top never gives
(its reset lasts at least 40 ns). Even then the reset has cleared the pair
table. Until the next token every slot is invalid and every LLR is 0 at any
shift, and that token loads LLR_SHIFT again on its own, before its first
symbol with valid slots reaches T7.

Mutant 29, ``rtl/sdm_tile_format.sv`` line 145, set aside by sign-off and not
proved, no port-level test found. Reset loads one word of tile 3's active Y
alphabet with bit 9 set (Q = -16) instead of 0. The active alphabet keeps a
reset value only until the first token after reset. Every symbol that enters
T1 before that token's alphabet load reaches T4 before its pair-table load,
so it sees the reset pair table with no valid slot. Its label is then 0 and
every LLR 0, whatever its metrics (specification, section 2.8).

2.5 Comparator faults planted by hand
-------------------------------------

To see whether the tie traffic reaches comparator faults beyond mutant 30, a
scratch copy of ``rtl/sdm_tile_min_trees.sv`` (not kept) let a plusarg invert
bit 0 of the later input at any one of its 77 comparators, in one chosen
tile: 14 in the class trees, 24 each in the X and Y index trees, 7 in the
decision key and 8 in the last tree level. Each fault was run against every
run until one failed. The results are listed below.

=====================================  ==============  ==============
Bench, lanes                           Earlier bench   With tie traffic
=====================================  ==============  ==============
Top, fault n in lane n mod 8           27 of 77        77 of 77
Top, fault n in lane (3n + 5) mod 8    not run         77 of 77
Tile                                   49 of 77        77 of 77
=====================================  ==============  ==============

With the tie traffic, the top's ``frames`` run caught all 154 placed faults.


3 Start states and the four-state check
=======================================

3.1 Random start states
-----------------------

The benches were built with Verilator's ``--x-initial unique`` in a scratch
folder and run with ``+verilator+rand+reset+2`` and seeds 1 to 4. All 52 runs
(13 runs times 4 seeds) passed, so the outputs after reset match the model
from random register and memory contents. This build is not a make target.
Sign-off's mutant check also runs every bench run from an all-ones start
with no mutant on, and all passed.

3.2 Four-state check
--------------------

``make xcheck`` runs the top's ``reset`` run in the four-state simulator
(``tools/tools.mk``), where every register starts unknown. The verdict,
``tb/xcheck_verdict.sh``, passes only a run that ends in BENCH PASS and
reports 0 cycles with ``dec_vld``, ``llr_vld``, ``llr_sof``, ``scan_out``,
``hreadyout`` or ``hresp`` unknown once reset has acted. A run that ends in
BENCH FAIL, stops early or prints no count fails. The bench's compare of
``dec_out`` and ``llr_out`` on valid cycles is therefore part of the
verdict, so a format copy or pair table that reset leaves unknown fails it.
The same target runs on ECO 1's copy (``make eco1-xcheck``), on the speed
grade at 833.333 ps (``make sg12-xcheck``) and on ECO 2's copy (``make
eco2-xcheck``). The four runs of 2026-12-25 gave the results below.

===================  ==========  =================  ===========  ==========
Target               Period      ``clk_core``       Unknown      End line
                     (ns)        edges              control
                                                    cycles
===================  ==========  =================  ===========  ==========
``xcheck``           0.925926    18,878             0            BENCH PASS
``eco1-xcheck``      0.925926    18,878             0            BENCH PASS
``sg12-xcheck``      0.833333    20,410             0            BENCH PASS
``eco2-xcheck``      0.833333    20,410             0            BENCH PASS
===================  ==========  =================  ===========  ==========

Each caller keeps the simulator's exit code out of the verdict (``|| true``)
and leaves the judgement to the log: a crash leaves no end line and fails.
The top bench has no ``$error``, ``$fatal`` or assertion, so the exit code
carries nothing that the log lacks; an assertion added to the bench would
not reach the verdict.
Section 5 gives the verdict's cases on bad logs.


4 Scan flush
============

``tb/scan/run_flush.sh`` shifts a pseudo-random pattern of 512 bits through
each scan chain of a routed netlist in shift mode, with cell models written
from the kit's Liberty files, and compares what leaves each chain with what
entered, allowing for the chain's inversion. It was run in a scratch folder
on the routed netlists and chain records of 2026-12-23 (tile 00:14 UTC, top
01:32 UTC). The top's tiles are port-only stand-ins there, since each tile's
chains are flushed on its own netlist. The results are listed below.

=====  ============  =========================  ===========  ======
Level  Chains        Flops per chain            Inversion    Errors
=====  ============  =========================  ===========  ======
Tile   0 to 3        868 each                   none         0
Top    32 to 38      494 each                   none         0
Top    39            383 (``clk_fab``)          inverting    0
=====  ============  =========================  ===========  ======


5 The project's checks on bad inputs
====================================

Each check that the project writes was run once on a bad input and failed.
The layout checks are in run records 009 (tile floorplan, bit-slice and scan
flush), 015 (top floorplan, pass-through and scan flush) and 016 (flat
timing). The cell and SLVT check, ``scripts/check_cells.py``, runs in CI on
three DEF cases in ``tests/cases/`` (``make test-checks``): 2 SLVT cells
of 9 pass, 3 of 9 (33.33%) fail the 28% limit, and a DEF without a logic cell
fails. The runner takes a failure as expected only with exit code 1 and the
expected line, so a crash does not pass. With the check replaced by a command
that always fails, the runner failed on the good case.

The four-state verdict, ``tb/xcheck_verdict.sh``, runs in CI on five logs
in ``tests/cases/xcheck/`` (``tests/run_xcheck_verdict_check.sh``, part of
``make test-checks``). A log that ends in BENCH PASS with a count of 0
passes. Four bad logs fail, each with its own line: a count of 0 with
``BENCH FAIL: 40 errors``, a count of 3 with BENCH PASS, no count, and no end
line. The runner takes a failure as expected only with exit code 1 and the
expected line.

The clock report's bound of 30 ps on boundary registers failed on the
session reports of run 016, whose largest offset was 36.65 ps (run record
019, section 4). The hand-off SDC check refuses the FF file in an SS session
of each level and a tile file with one input budget moved by 10 ps, and
accepts the right file; ``make handoff`` runs these cases every time (run
records 018 and 020).


6 ECO 1
=======

ECO 1 (review row E-1) changes the RTL, the reference model, both benches'
reference package and the tile bench as one patch, ``eco/eco1.patch``,
which make applies to a copy in ``build/eco1/src`` (``make eco1-src``). The
release 1.0 files stay as they are. The copy's vectors are written again by
the unchanged generator through the patched model. They differ from release
1.0's only where a field was 100000, now 100001: 537 fields in file a and
2,645 in file b; files c and d are equal.

1. Model. ``make eco1-test-model`` runs the patched model's 66 tests, with
   the hand-derived class ``SymmetricBound``. All pass; the same tests fail
   12 of 66 on the release 1.0 model.
2. Benches. Every run of both ECO 1 benches fails on the code 100000 on
   ``llr_out``. The tile bench has an eighth run, ``llr_bound`` (seed 7): the
   worked example at ``LLR_SHIFT`` 0 and a format that drives all seven LLRs
   to -31 at ``LLR_SHIFT`` 0 to 5 and the three class LLRs at 6 and 7, 36
   results derived by hand at ``METRIC_W`` = 12 and checked against the
   reference. Without the fault it passes with 196 LLRs at -31. The ECO 1 top
   bench on the release 1.0 RTL fails 4 of its 6 runs (``ahb`` and
   ``passthrough`` carry no LLR).
3. Fault. ``eco/eco1_fault_bound.patch`` puts the bound of the patched copy
   back at -32. Sign-off's ``faults`` check of ``sdm_tile_eco1`` plants it and
   sees ``llr_bound`` fail (670 errors).
4. Coverage and mutants, on the patched RTL with the same draw as release
   1.0: tile 263 of 263 lines, 48 of 48 branches, 30 of 30 mutants (one
   proved equivalent), 20 of 20 in control logic; top 544 of 544 lines, 146
   of 146 branches, 28 of 30 mutants with survivors 8 and 17 and mutants 5
   and 29 set aside as in section 2.4, 20 of 20 in control logic.
5. Two further draws of the ECO tile (``--seed 1`` and ``--seed 2``) each
   left one control mutant alive in logic that ECO 1 does not touch:
   ``stage_token`` and ``stage_valid`` of ``sdm_tile.sv`` not cleared in
   reset. Either shows only after a reset shorter than the specified minimum
   of 40 ns. No test was added; the weakness stays listed.
6. The four-state reset check runs on the copy too (``make eco1-xcheck``),
   and the scan flush runs on the ECO 1 netlists of both levels (run record
   022).

The ECO 1 function checks of both levels run in CI. The fault is planted
only for the tile; the top carries the LLRs unchanged and has no fault of
its own.

6.1 Speed grade 1.2 GHz
-----------------------

The speed grade has ECO 1's function, so its designs
(``designs/sdm_tile_sg12.json``, ``designs/sdm_top_sg12.json``) read ECO
1's patched copy and the same benches, which stay as committed. Every bench
run takes ``+period_ns=0.833333``; the benches report 0.834 ns, the period
rounded to their time step of 1 ps.

1. Function checks (``signoff run ... --only
   lock,design,bench,coverage,mutants``): tile 8 bench runs, lines 263 of
   263 and branches 48 of 48, mutants 30 of 30 (one proved equivalent) and
   20 of 20 in control logic; top 6 bench runs, lines 544 of 544 and
   branches 146 of 146, mutants 28 of 30 with the survivors 8 and 17 of
   section 2.4, and 20 of 20 in control logic.
2. ECO 1's fault fails ``llr_bound`` at the new period (670 errors).
3. Sign-off runs 1 of both levels passed ``gatesim``, ``equiv`` and
   ``rtl`` on the speed grade's netlists (run records 024 and 025).
4. The four-state reset check runs at 833.333 ps (``make sg12-xcheck``),
   since the ratio of the two clocks changes, and the scan flush runs on
   the routed netlists of both levels.

The speed grade's function checks run in CI.

6.2 ECO 2
---------

ECO 2 (review row E-2) makes revision B of the register interface on the
speed grade. ``eco/eco2.patch`` changes the register slave and the top
bench of ECO 1's patched copy, and make applies it to a copy of that copy in
``build/eco2/src`` (``make eco2-src``). Releases 1.0 to 1.2 keep their
files. The reference model holds no register map, so it is unchanged, and
the top bench's register model is the reference for the registers. The
design ``sdm_top_sg12_eco2`` reads the ECO 2 copy's slave, tile rounding and
benches, and the speed grade's other files.

The bench's register model reads ID as 32'h5344_4D02 and expects the
two-cycle ERROR for a word write to offset 0x000, in every run. The master
now records ``{hreadyout, hresp}`` of each data-phase cycle of a transfer,
so that a directed case can check both ERROR cycles (01, then 11) and the
OKAY of a read with no wait state (10). A seventh run, ``id_rev`` (seed 8),
holds the directed cases below. Each checks the response cycles and the
data of every transfer involved against values that it states itself.

.. list-table:: Cases of the ``id_rev`` run
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Transfers and checks
   * - Read of ID
     - 32'h5344_4D02 after reset, OKAY with no wait state.
   * - Write to ID alone
     - IDLE transfers around a write of 32'hFFFF_FFFF to ID over a random
       format. ERROR in two cycles, then ID reads 32'h5344_4D02, STATUS
       reads 0 and all 41 format registers read back as written.
   * - Back to back
     - Behind a write to CTRL with a read of ID and of CTRL behind it;
       behind a read, as SEQ, with a write and a read of that register
       behind it; two writes to ID in a row. Each set once with the next
       address phase kept during the ERROR and once with it turned into
       IDLE in the first ERROR cycle.
   * - Snapshot wait
     - A write to ID on the bus while a format write right behind APPLY
       waits for the snapshot (3 wait states), and a write to ID right
       behind APPLY with a format write behind it that still waits (1 wait
       state). Each must see ERROR, the format write a wait state and
       OKAY, ID its value and BUSY 1. A frame of symbols then checks that
       every tile took the format written before APPLY.
   * - Behind an ERROR
     - A write to ID right behind an unmapped write, a byte read of ID and
       an APPLY refused while BUSY, kept and turned into IDLE.
   * - Random traffic
     - 240 random transfers in four batches: writes and reads of ID,
       format writes and reads, APPLY, STATUS, non-word and unaligned
       transfers, IDLE and another slave's waits. The register model
       checks each as it goes, then every write to ID must have ended in
       ERROR and every read of ID in 32'h5344_4D02, and the format
       registers must read back as the model holds them.
   * - Reset
     - Reset of 40 ns amid writes and reads of ID. A write to ID on the
       second ``clk_fab`` edge after release is ignored, one on the third
       gets ERROR, and every format register reads 0.

The results, all at ``+period_ns=0.833333`` on 2026-12-24, are listed
below.

1. Sign-off's function checks (``signoff run
   signoff/sdm_top_sg12_eco2.toml --only lock,design,bench,coverage,mutants
   -j 4``, verdict SIGNOFF PARTIAL as the run was limited to those groups):
   lock 3 of 3, design 7 runs (at most 12), all 7 bench runs passed in
   2.09 s of RTL simulation, lines 544 of 544 and branches 146 of 146,
   mutants 28 of 30 with survivors 8 and 17 of section 2.4 and mutants 5
   and 29 set aside, and 20 of 20 in control logic. The draw's one mutant
   on the changed line of the slave (``request_legal`` stuck at 0) was
   caught. In that run ``id_rev`` took 2,995 ``clk_core`` edges, with 454
   OKAY, 86 ERROR and 16 ignored responses, 35 writes and 17 reads of ID
   in its random part.
2. Fault. ``eco/eco2_fault_id_okay.patch`` puts the OKAY back on a write
   to ID. Planted by hand in a scratch copy, it fails ``id_rev`` with 125
   errors and ``ahb`` with 1 (the OKAY of its directed write to ID), and the other five
   runs pass. ``id_rev`` fails on it under the four-state simulator too.
   Sign-off's own ``faults`` check saw it fail ``id_rev`` (run record 027,
   section 3; CI runs it with the function checks).
3. The ECO 2 bench on release 1.2's slave fails ``id_rev`` (184 errors)
   and ``ahb`` (4 errors). The other five runs do not access ID and pass.
4. ``make eco2-xcheck`` runs the top's ``reset`` run of the ECO 2 copy in
   the four-state simulator at 833.333 ps. It reached its end after 20,410
   ``clk_core`` edges with no cycle of an unknown control output and BENCH
   PASS. The ``id_rev`` and ``ahb`` runs also pass in that simulator.

Two limits of these tests are known. First, the refused write also keeps
the data-phase valid low, and no port shows that part: a data phase at
offset 0 writes no register and returns no data. A copy of the slave that
refuses the write in ``hreadyout`` and ``hresp`` only passed all seven
runs. Only the equivalence check of the final netlist with the ECO 2 RTL
covers it. Second, the directed writes to ID meet the snapshot wait as an
APPLY completing in their address phase or as wait states that hold them
on the bus. None is decided while the snapshot toggles alone show the
wait, which only the random traffic may reach. The slave decides the
ERROR ahead of any wait, so the outcome is the same.

6.3 Release 1.4
---------------

Release 1.4 (``sdm_top_sg12_r2``) has release 1.3's function: its RTL is
ECO 2's patched copy, synthesised anew, and its bench is ECO 2's top bench
unchanged (``designs/sdm_top_sg12_r2.json``). Sign-off run 2 of the level
(run record 030) ran all seven bench runs, ``id_rev`` among them, with
100% of lines and branches covered, 28 of 30 mutants caught (the same
survivors 8 and 17 as releases 1.0 to 1.3) and 20 of 20 in control logic;
the fault ``eco/eco2_fault_id_okay.patch`` failed ``id_rev``; equivalence
proved the routed netlist equal to the synthesised one with ``scan_en`` at
0. The 18 spare flops are added by the layout: their D is tied and their
QN feeds the next flop's scan input only, so the equivalence check, which
compares with ``scan_en`` at 0, sees no change; the scan flush of the 8
chains shifts through them (``make sdm_top_sg12_r2-check-scan``). No new
bench test was written for this release.

The spare-pin clearance check (``scripts/r2/spare_pin_clearance.tcl``) has
four cases in ``tests/run_spare_clearance_check.sh``, cut from a whole run
on the routed top: one gate that the whole run found clear passes; one
gate with another net's wiring over a pin, a spare name that the database
lacks and a list line with a field missing are refused. The cases passed
on the working build at ``8dc0189``. The whole run on release 1.4's top
fails (317 of 558 pins crossed), a listed miss (README, open items).

6.4 Release 1.5: the crosstalk analysis
---------------------------------------

The analysis is the project's own check (Rigaudon-SDM timing across the
levels, section 8). Each part is seen to refuse a bad input, in ``make
test-xtalk``, which ``make ci`` runs:

1. ``tests/run_xtalk_bound_check.sh``, a small hand-written design with
   parasitics run through the whole bound (unrefined sets, pass 0,
   refinement, pass 1): a 0.2 fF coupling passes at SS and FF; a 40 fF
   coupling planted on the data path fails setup at SS (-290.79 ps); a
   40 fF coupling planted on the capture clock branch, from an aggressor of
   the other, asynchronous clock, fails hold at FF (-59.66 ps).
2. ``tests/run_xtalk_levels_ci.sh``, small hand-written tile and top
   layouts (21 cases): extraction and agreement pass on the good inputs; a
   raised net total, a cut capacitance, resistance or ``*END`` line and a
   garbled value are refused by the agreement; a top without tile
   instances, a tile in orientation FN, a tile pin without a net and a
   garbled routing line are refused by the merge; the timer's annotation
   check and the level difference refuse a SPEF whose tiles were not
   merged.
3. ``tests/run_glitch_check.sh`` (7 cases): a victim with a small coupling
   to a switching net passes; the same coupling raised 40 times is
   refused; a held aggressor made switching is refused, which shows that
   the quiet-net rule is what lets the good case pass; a net missing from
   the timing table, an unparsed line, a missing SPEF and a margin table
   without the data class stop the check.

``make test-xtalk-layouts`` (``tests/run_xtalk_levels_check.sh``) runs the
extraction cases on release 1.4's routed layouts and sign-off parasitics,
which CI does not build; its 20 steps passed on the working build at commit ``be29b8e``. The noise-margin generator (``margin.py``) was
seen to fail on a wrong ``PDK_ROOT`` and on an unknown corner; those two
cases are not in a test script.

7 Not run
=========

The 52 runs from random start states are not a make target. Sign-off's
gate-level runs (``gatesim``) on the synthesized and routed netlists, from
random and all-ones starts, are part of each whole sign-off run and passed in
runs 3 and the release runs of both levels (Rigaudon-SDM runs, sign-off
runs).
