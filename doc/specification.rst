.. ---------------------------------------------------------------------------
.. specification.rst : Rigaudon-SDM function, pipeline, floorplan, clocking
..                     and review table
.. ---------------------------------------------------------------------------

==========================
Rigaudon-SDM specification
==========================

Rigaudon-SDM is the 4D soft demapper of a 400G coherent DSP. In every cycle
of the 1.08 GHz core clock it takes eight dual-polarization symbols from the
equalizer and returns, for each, a 7-bit hard decision to carrier recovery and
seven 6-bit log-likelihood ratios (LLRs) to the FEC decoder. It is hardened on
ASAP7 in two levels. ``sdm_tile`` demaps one lane and is placed eight times.
``sdm_top`` holds the feeders, a ping-pong LLR buffer of six SRAMs, the
AHB-Lite format registers and two flop stages of a pass-through bus.

Figures marked *planned* come from the plan and have not been measured by a
run. Sections 1 to 9 give the function, the pipeline, the floorplan and the
clocking, and section 10 holds the review table. The ports of both levels,
the registers and all behaviour seen at the ports are specified in the
Rigaudon-SDM interface.


1 Overview
==========

1.1 Main figures
----------------

The block's main figures are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Lanes                          8, one ``sdm_tile`` each (``u_tile0`` to ``u_tile7``)
Throughput                     8 symbols and 56 LLRs per ``clk_core`` cycle
``clk_core``                   925.926 ps (1.08 GHz)
``clk_fab``                    2,500 ps (400 MHz), asynchronous to ``clk_core``
Decision latency               12 ``clk_core`` cycles, pin to pin (bound 14)
``METRIC_W``                   12, set from the first synthesis count (9 to 12 accepted)
Tile size                      27,000 cells (planned)
Top's own logic                14,000 cells and six ``fakeregfile_128x64`` (planned)
Block                          about 230,000 placed cells (planned)
Corners                        SS 0.63 V 100 C for setup and hold, FF for hold
=============================  ==============================================

1.2 Names
---------

The names below are used in the RTL, the constraints and the layout.

=============================  ==============================================
Name                           Meaning
=============================  ==============================================
``sdm_tile``                   demapper tile, hardened once
``sdm_top``                    block top level
``u_tile<i>``                  tile instance of lane i, i = 0 to 7
``clk_core``, ``clk_fab``      core and fabric clocks; SDC names equal the port names
``func``                       functional mode, ``scan_en`` = 0, ``test_mode`` = 0
``shift``                      scan shift, ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns
``rst_n``                      reset, active low; asynchronous at the top, synchronous at the tile
``METRIC_W``                   saturating metric width W, set in ``sdm_pkg``
``VDD``, ``VSS``               supplies
=============================  ==============================================


2 Function
==========

2.1 Numbers and format
----------------------

Input coordinates are 6-bit two's complement (-32 to 31). A tile's
``sym_in`` carries XI, XQ, YI and YQ, packed as the Rigaudon-SDM interface,
section 2.1, lists. Alphabet coordinates are 5-bit two's complement (-16 to
15) on twice the input step, so an alphabet point a stands at 2a on the input
scale.

Each polarization has 16 alphabet points, ALPHA_X[p] and ALPHA_Y[p], each an
(I, Q) pair. Subset s (0 to 3) of a polarization holds its points 4s to
4s + 3, and i = p - 4s is a point's index inside its subset. The pair table
has eight entries PAIR[c] = {valid, sX, sY}, one per class slot c. LLR_SHIFT
(S, 0 to 7) scales the LLRs.

A label is L = {c[2:0], iX[1:0], iY[1:0]}. Its X point is 4·sX[c] + iX and its
Y point 4·sY[c] + iY. Label bit k carries LLR k, as listed below.

==========  ==========  ====================================================
Label bit   Field       Minima compared (section 2.5)
==========  ==========  ====================================================
0           iY[0]       CY over valid slots, index bit 0
1           iY[1]       CY over valid slots, index bit 1
2           iX[0]       CX over valid slots, index bit 0
3           iX[1]       CX over valid slots, index bit 1
4           c[0]        M over valid slots with class bit 0 = v
5           c[1]        M over valid slots with class bit 1 = v
6           c[2]        M over valid slots with class bit 2 = v
==========  ==========  ====================================================

2.2 Point metrics
-----------------

For each polarization and point, with y the input coordinates and a the
point's coordinates:

    dI = yI - 2·aI,  dQ = yQ - 2·aQ  (each -62 to 63)

    m = min(2^W - 1, (dI² + dQ²) >> 2)

The shift comes before the saturation. There are 32 point metrics a cycle, 16
per polarization. The pipeline carries \|dI\| and \|dQ\| (6 bits each), which give
the same squares.

2.3 Subset minima
-----------------

For each polarization and subset, with m0 to m3 the metrics of its points by
index i:

* the subset minimum min = min(m0, m1, m2, m3);
* the conditional minima cond[j][v], the least m_i over the two points whose
  index bit j equals v: cond[0][0] = min(m0, m2), cond[0][1] = min(m1, m3),
  cond[1][0] = min(m0, m1), cond[1][1] = min(m2, m3);
* the argmin, the lowest i with m_i = min.

Only the subset minimum has an index. The conditional minima are values only.

2.4 Class-slot combiner
-----------------------

For each slot c, with sX = sX[c] and sY = sY[c], nine sums are formed, each
saturating at 2^W - 1:

    M[c] = sat(minX[sX] + minY[sY])

    CX[c][j][v] = sat(condX[sX][j][v] + minY[sY])

    CY[c][j][v] = sat(minX[sX] + condY[sY][j][v])

with sat(x) = min(2^W - 1, x). The sums are formed for every slot. Those of an
invalid slot reach neither a tree nor the decision.

2.5 Minimum trees
-----------------

Let V be the set of valid slots. For label bit k and value v the minimum D_v
is taken over:

* class bits (k = 4, 5, 6, bit b = k - 4): M[c] for every c in V whose bit b
  equals v, at most four slots;
* X index bits (k = 2, 3, j = k - 2): CX[c][j][v] for every c in V, at most
  eight slots;
* Y index bits (k = 0, 1, j = k): CY[c][j][v] for every c in V.

An empty set gives 2^W - 1.

2.6 LLR rounding
----------------

The difference of label bit k is D1 - D0, in the range -(2^W - 1) to
2^W - 1. With S = LLR_SHIFT:

    LLR = sat6(floor((D1 - D0 + 2^(S-1)) / 2^S))  for S ≥ 1

    LLR = sat6(D1 - D0)  for S = 0

sat6 clamps to -32 to +31 in release 1.0 and to -31 to +31 in ECO 1. The
symmetric range of ECO 1 gives every LLR a 6-bit sign-and-magnitude code, and
the code 100000 never appears on ``llr_out``. Below the bound the rounding is
the same in both. The division is floor division, so the rounding is half up
(toward plus infinity) for both signs, and equals an arithmetic right shift by
S after adding 2^(S-1). A positive LLR favours bit value 0. Typical values are
listed below, for ECO 1.

============  ====  ======  ================================
D1 - D0       S     LLR     Reason
============  ====  ======  ================================
-3            1     -1      -1.5 rounds up
-64           7     0       -0.5 rounds up
-65           7     -1      -0.508 rounds to -1
64            7     1       0.5 rounds up
1023          7     8       7.99 rounds to 8
-1023         7     -8      -7.99 rounds to -8
44            0     31      clamped
-992          4     -31     clamped
-64           1     -31     -31.5 rounds to -32, clamped
============  ====  ======  ================================

2.7 Hard decision
-----------------

The decision is the label of least saturated metric sat(mX + mY) over the
labels of valid slots, the lowest label on a tie. It is formed as follows.

1. c* is the lowest c in V with M[c] equal to the least M over V.
2. If M[c*] < 2^W - 1, iX* and iY* are the argmins of X subset sX[c*] and of
   Y subset sY[c*].
3. If M[c*] = 2^W - 1, iX* = iY* = 0, because every label of slot c* then
   carries the saturated metric and the lowest of them wins.
4. The label is {c*, iX*, iY*}.

Both forms agree. The least metric of a slot is M[c]. While it is below
2^W - 1 only the labels that take the subset minimum in both polarizations
reach it, and among them the argmins give the lowest label. Slots tie on
M[c], and the lowest c is the lowest label.

2.8 No valid slot
-----------------

With no valid slot the label is 0 and every LLR is 0. The LLRs follow from
sections 2.5 and 2.6, since both minima of every bit are 2^W - 1 and rounding
a difference of 0 gives 0 at every shift. After reset every format register is
0, so a tile is in this case until a format is applied.

2.9 Value ranges
----------------

The largest point metric before saturation is (63² + 63²) >> 2 = 1,984, and
the largest combiner sum before saturation 3,968. Which values saturate
therefore depends on W, as listed below.

======  ===========  =====================  ======================
W       2^W - 1      Point metrics clamp    Combiner sums clamp
======  ===========  =====================  ======================
9       511          yes                    yes
10      1,023        yes                    yes
11      2,047        no                     yes
12      4,095        no                     no
======  ===========  =====================  ======================

The difference D1 - D0 needs W + 1 bits with sign.

2.10 Worked example
-------------------

Both polarizations use one alphabet of four quadrants. Subset 0 is (2,2),
(6,2), (2,6), (6,6); subset 1 is (-2,2), (-6,2), (-2,6), (-6,6); subset 2 is
(-2,-2), (-6,-2), (-2,-6), (-6,-6); subset 3 is (2,-2), (6,-2), (2,-6),
(6,-6). Slots 0, 1, 2 and 5 are valid with (sX, sY) = (0,2), (1,1), (3,0) and
(2,1). Slot 3 is invalid with (0,1). W = 10, LLR_SHIFT = 2, and the symbol is
XI, XQ, YI, YQ = 5, 3, -9, 14. The point metrics are listed below, by subset.

======  ========================  ==========================
Subset  X metrics                 Y metrics
======  ========================  ==========================
0       0, 12, 20, 32             67, 135, 43, 111
1       20, 72, 40, 92            31, 27, 7, 3
2       32, 84, 76, 128           87, 83, 175, 171
3       12, 24, 56, 68            123, 191, 211, 279
======  ========================  ==========================

For example X point 1 gives d = (5 - 12, 3 - 4) = (-7, -1) and
(49 + 1) >> 2 = 12. The subset minima and argmins are X 0, 20, 32, 12 (all at
index 0) and Y 43, 3, 83, 123 (at indexes 2, 3, 1, 0). The slot sums are
M = 83, 23, 55, 35 for slots 0, 1, 2, 5. Slot 3 would give M = 3 but is not
read. The trees and LLRs of the seven label bits are listed below.

=====  =====  =====  ========  =====
Bit    D0     D1     D1 - D0   LLR
=====  =====  =====  ========  =====
0      27     23     -4        -1
1      47     23     -24       -6
2      23     67     44        11
3      23     43     20        5
4      55     23     -32       -8
5      23     55     32        8
6      23     35     12        3
=====  =====  =====  ========  =====

The least M is 23 at slot 1, whose subsets have argmins iX* = 0 and iY* = 3,
so the label is {001, 00, 11} = 19 and ``llr_out`` = 0x0323814BEBF. Every
intermediate figure of this example is typed into the model's tests.

2.11 Cases settled here
-----------------------

The plan leaves the cases below open. The RTL and the reference model both
follow these decisions.

======  ===========================================================================
Case    Decision
======  ===========================================================================
F-1     An invalid slot's sX and sY are never read, and its sums reach neither a tree nor the decision.
F-2     Two valid slots may hold the same (sX, sY). Both enter the trees and the lower c wins the decision.
F-3     Conditional minima carry no index. Only the subset minimum has an argmin.
F-4     Rounding uses floor division for both signs, so a half rounds toward plus infinity.
F-5     The symbol presented with ``cfg_apply`` is the last one under the old format (section 3.3).
F-6     ``cfg_we`` stays low in the ``cfg_apply`` cycle and the seven cycles after it (Rigaudon-SDM interface, section 2.4).
F-7     The tile registers ``rst_n`` before use, so its reset acts one cycle late (section 3.4).
F-8     Result ports hold while the valid is low, and are undefined after reset until the first result (Rigaudon-SDM interface, sections 2.4, 3 and 7.3).
F-9     A frame restarted inside a frame is written into the half of the frame it discards (section 4.3).
F-10    ``sym_sof`` in a cycle with ``sym_vld`` low is ignored (Rigaudon-SDM interface, section 7.1).
F-11    A write to the BUSY bit gets OKAY and changes nothing, and so does a write to ID in register interface revision A. Revision B refuses a write to ID (section 12). A read of APPLY returns 0 (Rigaudon-SDM interface, sections 4.1 and 5.2).
F-12    FRAME_ERR is held in ``clk_core`` and read through a synchroniser. Its clear crosses as a toggle (section 4.5).
F-13    The ERROR for APPLY uses BUSY at the address phase, counting an APPLY that completes in that cycle (Rigaudon-SDM interface, section 5.1).
F-14    The read of a frame starts one cycle after its last write (section 4.3).
======  ===========================================================================


3 Tile
======

3.1 Ports
---------

The tile's ports, their timing and the tile's pin order are given in the
Rigaudon-SDM interface, section 2. Every input lands on a flop and every
output leaves one.

3.2 Pipeline
------------

The tile takes one symbol a cycle through eight register stages, T0 to T7,
one cycle each, so a symbol's results reach the ports 8 cycles after it. The
stages are listed below with bit counts at W = 12, as synthesized.

=====  ==================================================  ===========================================  ======
Stage  Logic ahead of the register                         Registers                                    Bits
=====  ==================================================  ===========================================  ======
T0     none                                                four {Q, I} copies per polarization,         116
                                                           one per subset of four point columns;
                                                           ``sym_vld``, token, cfg port, ``rst_n``
T1     d = y - 2a and \|d\| against the active alphabet    64 x 6-bit magnitudes                        384
T2     \|dI\|² + \|dQ\|² as one folded array, >> 2,        32 x W metrics (bit-slice placed)            384
       saturate
T3     subset minima, conditional minima, argmins          8 subsets x (5 x W + 2)                      496
T4     pair-table multiplexers, 9 saturating sums a slot   8 x 9 x W sums (bit-slice placed); each      904
                                                           slot's valid and selected {iX, iY} (8 x 5)
T5     two tree levels; decision candidates                partial minima, slot indices                 302
T6     last tree level, D1 - D0, decision label            7 x (W + 1) differences, 7-bit label         98
T7     rounding, saturation                                ``llr_out``, ``dec_out``                     49
=====  ==================================================  ===========================================  ======

The valid and the token travel beside the data, one flop per stage. With the
format registers (section 3.3) the tile holds 3,472 flops (first synthesis at W = 12).

Only the subset minima cross the tile's centre line between the X and Y
slices, 2 x (20W + 8) = 496 bits at W = 12. Nothing after T4 reads the pair
table. T4 registers each slot's valid bit and its selected {iX, iY}, and the
trees and the decision use those.

3.3 Format registers
--------------------

Each tile holds a shadow copy of the 363 format bits (16 x 10 alphabet bits per
polarization, 8 x 5 pair bits, 3 LLR_SHIFT bits), written from the broadcast
port (``cfg_we``, ``cfg_addr``, ``cfg_wdata``, registered in T0). It also holds
one active copy per use, each read by one stage's logic only. The alphabet is
read by the logic ahead of T1, the pair table by the logic ahead of T4 and
LLR_SHIFT by the logic ahead of T7.

``cfg_apply`` is a token. It is registered in T0 with whatever symbol is
there, valid or not, and moves one stage a cycle. Each active copy loads from
the shadow on the edge at which the token enters the stage that reads it. The
symbol registered with the token therefore computes each stage under the old
copy, and the next symbol under the new one, so every symbol is demapped under
one format. The table below gives the load edges for ``cfg_apply`` high on the
port in cycle n.

=============  =======================  ================================  ===========================
Active copy    Read by logic ahead of   Loads on the edge ending cycle    First symbol under the copy
=============  =======================  ================================  ===========================
Alphabet       T1                       n + 1                             port cycle n + 1
Pair table     T4                       n + 4                             port cycle n + 1
LLR_SHIFT      T7                       n + 7                             port cycle n + 1
=============  =======================  ================================  ===========================

A write on the port in cycle m reaches the shadow on the edge ending cycle
m + 1. The alphabet copy therefore takes every write up to port cycle n - 1,
and the LLR_SHIFT copy every write up to port cycle n + 5. A write in cycles n
to n + 5 would reach some copies and not others. The rule on ``cfg_we``
around ``cfg_apply`` (Rigaudon-SDM interface, section 2.4) keeps the shadow
unwritten in those cycles with two cycles of margin. The top's broadcaster
keeps this rule by construction (section 4.4).

All format registers reset to zero, synchronously.

3.4 Clock gating and reset
--------------------------

Only the valids, the tokens, the ``cfg_we`` register and the format registers
carry a reset. Data registers have none. The rules below follow the Rigaudon-SDM
architecture, section 3.4.

1. The valids, the token and the cfg port registers are never gated and load
   every cycle.
2. The data registers of stage n sit behind a clock gate enabled by the valid
   that enters stage n (``sym_vld`` for T0).
3. Each shadow word sits behind a gate enabled by a write to its address, and
   each active copy behind a gate enabled by its token load.
4. Every gate whose registers carry a reset also opens while reset is
   asserted, so a reset clears them from any start state.
5. Every clock gate is ``sdm_clock_gate`` with ``test_enable`` on ``scan_en``.

``rst_n`` lands on a flop like every other input. Each edge at which that flop
holds reset clears the registers that carry one. The tile therefore enters and
leaves reset one cycle after ``rst_n``. The transfers that the ports take
around reset are given in the Rigaudon-SDM interface, section 2.4.


4 Top
=====

4.1 Data flow
-------------

Symbols enter on the west edge, decisions leave on the west edge and LLRs on
the east edge. The pass-through bus crosses from north to south. The register
stages of each path are listed below.

=========================  =====================================  ==================================
Stage                      Place                                  Content
=========================  =====================================  ==================================
R1                         west band                              ``sym_in``, ``sym_vld``, ``sym_sof`` on a valid cycle
R2                         strip beside each tile                 one lane's symbol and valid; the tile's cfg port
T0 to T7                   tile                                   section 3.2
R11                        strip beside each tile                 one lane's decision and valid
R12                        west band                              ``dec_out``, ``dec_vld``
L1                         channel beside each tile               one lane's 42 LLR bits and valid
L2                         LLR buffer slot                        56 LLRs, write address
SRAM write, read           LLR buffer slot                        six ``fakeregfile_128x64``
Read register              LLR buffer slot                        six slices
Output register            east band                              ``llr_out``, ``llr_vld``, ``llr_sof``
A                          north band                             ``tx_in``
B                          south band                             ``tx_out``
=========================  =====================================  ==================================

Valid and start of frame are carried beside the tiles in a side pipeline of
ten stages (R2, T0 to T7, L1), so the frame control meets each word at L1.
Stages A and B are plain ``clk_core`` flops with no reset and no gate.

4.2 Latency
-----------

The decision path has 12 register stages against the bound of 14, as listed
below. The bound feeds carrier recovery's decision-directed loop, so the spare
2 cycles are not used for pipelining.

===========  ======  ===========
Stage        Cycles  Total
===========  ======  ===========
R1           1       1
R2           1       2
T0 to T7     8       10
R11          1       11
R12          1       12
===========  ======  ===========

The LLR path has the same 10 stages to the tile's T7, then L1 and L2 (12), the
SRAM write (13), one cycle to the first read (14), the read register (15) and
the output register (16). These stages set the ``llr_sof`` timing of the
Rigaudon-SDM interface, section 7.3 (planned, to be measured by the top
testbench).

4.3 LLR buffer
--------------

Six ``fakeregfile_128x64`` memories (128 words of 64 bits, one write and one
read port) form the buffer. Both their clocks are ``clk_core``, each behind its
own clock gate in ``sdm_llr_ram``. Word t of a frame holds the 56 LLRs of the
frame's valid cycle t, numbered as in the Rigaudon-SDM interface, section
7.1. The word is split on LLR boundaries, as listed below. Unused bits are
written 0.

======  ==========  ======  ===========
SRAM    LLRs        Bits    Read row
======  ==========  ======  ===========
0       0 to 9      60      r mod 64
1       10 to 19    60      (r + 11) mod 64
2       20 to 28    54      (r + 22) mod 64
3       29 to 37    54      (r + 33) mod 64
4       38 to 46    54      (r + 44) mod 64
5       47 to 55    54      (r + 55) mod 64
======  ==========  ======  ===========

Frames start, restart and complete by the frame rules of the Rigaudon-SDM
interface, section 7.1. The two halves of every memory, rows 0 to 63 and 64
to 127, take alternate frames, and word t goes to row t of the half being
filled. The halves swap when a frame completes. A frame restarted inside a
frame is written into the same half as the discarded one, which keeps the
half being read intact.

The read of a frame starts one cycle after its last write. At read cycle r,
SRAM k reads row (r + 11k) mod 64 of the frame's half, as listed above, and
gives slice k of ``llr_out``. The read order, the ``llr_out`` bits of each
slice, ``llr_sof`` and back-to-back reads at the ports are given in the
Rigaudon-SDM interface, sections 7.2 and 7.3.

The read must start within 11 cycles of the last write. The frame after next
writes the same half, at the earliest from 65 cycles after the last write, row
x at cycle 65 + x. SRAM 1 reads row 0 last, at r = 53, so a read starting g
cycles after the last write needs g + 53 < 65, that is g ≤ 11. The other
memories leave more room. The plan allows 2 cycles, and the design uses 1.

4.4 Format path
---------------

The format registers live in ``clk_fab`` behind the AHB-Lite slave. A format
reaches the tiles in the steps below. Their timing is given in the
Rigaudon-SDM interface, section 6.

1. A write to APPLY sets BUSY and toggles the apply request.
2. The request crosses into ``clk_core`` through ``sdm_sync2``. Its edge loads
   a core-side snapshot of all 363 format bits in one cycle and toggles the
   snapshot acknowledge. The ``clk_fab`` format registers are held from the
   APPLY write until the acknowledge returns, because format writes wait in
   that time, so the snapshot is a qualified crossing.
3. The acknowledge crosses into ``clk_fab`` through ``sdm_sync2`` and releases
   the waiting format writes.
4. The broadcaster sends the 41 words (addresses 0 to 40, one a cycle) and then
   ``cfg_apply``, through one register beside each tile, so every tile sees the
   same sequence on the same cycle.
5. The broadcaster counts the cycles until the token has left the T7 stage of
   every tile and toggles the done signal.
6. Done crosses into ``clk_fab`` through its own ``sdm_sync2`` and clears BUSY.

The slave refuses a write to APPLY while BUSY (Rigaudon-SDM interface,
section 5.2), so the core side never sees a request during a broadcast. The
broadcaster sends nothing within 8 cycles after ``cfg_apply``, which keeps the
rule on ``cfg_we`` of the Rigaudon-SDM interface, section 2.4. The switch
point at the ports is given in the Rigaudon-SDM interface, section 6.2.

4.5 Clock-domain crossings
--------------------------

Every crossing between ``clk_core`` and ``clk_fab`` is listed below. Each level
or toggle crosses through ``sdm_sync2``, two flops on the receiving clock.

=========================  ========  ========  ===============================================
Signal                     From      To        Scheme
=========================  ========  ========  ===============================================
``rst_n``                  pin       both      ``sdm_reset_sync`` per domain, asynchronous
                                               assert, release on the second edge
Apply request              fab       core      toggle, ``sdm_sync2``, edge detect
Format bits (363)          fab       core      qualified by the request edge; held stable by
                                               the write wait
Snapshot acknowledge       core      fab       toggle, ``sdm_sync2``
Apply done                 core      fab       toggle, ``sdm_sync2``
Core out of reset          core      fab       level, ``sdm_sync2``; BUSY reads 1 while low
FRAME_ERR                  core      fab       level, sticky in ``clk_core``, ``sdm_sync2``
FRAME_ERR clear            fab       core      toggle, ``sdm_sync2``, edge detect
=========================  ========  ========  ===============================================

No other signal crosses. Both SRAM clocks, the pass-through stages and every
data path are on ``clk_core``. FRAME_ERR is set in ``clk_core`` by each
restart of a frame and cleared there by the clear edge. A set in the cycle of
a clear wins. Every toggle starts at 0 on both sides of reset, so a domain
that leaves reset later sees no false edge.

4.6 Reset
---------

The block has one reset pin, ``rst_n``. ``sdm_reset_sync`` asserts each
domain's reset at once and releases it on the second rising edge of that
domain's clock. In ``clk_core`` three register stages then carry the reset to
every branch (each lane with its tile, the west band, the south band and the
east band) with equal depth, so all core logic leaves reset on one edge. Each
tile registers its ``rst_n`` once more (section 3.4). The tile's registers
thus leave reset one cycle after R1, while a symbol taken by R1 on that first
cycle needs two cycles to reach T0, so no accepted symbol meets a tile still in
reset.

The minimum length of ``rst_n`` at the pin is given in the Rigaudon-SDM
interface, section 8.1. The clearing chains are short by comparison.

* ``clk_core``: three distribution stages, the tile's reset flop and one
  clearing edge, 5 edges (4.6 ns). Clock gates of reset registers open during
  reset.
* ``clk_fab``: one edge after the asynchronous assert (2.5 ns).

The limit keeps a factor of 8 or more over both, for clock start-up and
distribution. The SRAM contents are not cleared. After reset no frame is open
and no read runs, and a half is read only after a frame has written it.

The pin resets both domains together, so neither domain is reset alone in
normal use. The domains leave reset at different times. The Rigaudon-SDM
interface, section 8, specifies the ports during reset, for either domain
running while the other is still in reset, and in ``test_mode``, where the
synchronisers are bypassed.


5 Modes and scan
================

The block has two modes, ``func`` and ``shift``, whose port settings and
clocks are given in the Rigaudon-SDM interface, section 9. Every flop is
scanned except the four flops of the two reset synchronisers. ASAP7 scan
flops have no asynchronous reset and only a QN output, so the logic uses
synchronous resets and a chain may invert. The clock gates' test enable is
``scan_en``.

There are N = 40 chains, none ending on a synchroniser's first stage. Their
pins, their length limit and their clock domains at the ports are given in
the Rigaudon-SDM interface, sections 1.1 and 9. The chains are listed below
with planned lengths.

====================  ============  ======================
Chains                Domain        Length (planned)
====================  ============  ======================
4 per tile, 32        ``clk_core``  about 780 flops each
7 top core chains     ``clk_core``  about 480 flops each
1 top fabric chain    ``clk_fab``   about 400 flops
====================  ============  ======================

The routed layouts have 868 flops in each tile chain, 494 in each top core
chain and 383 in the fabric chain (Rigaudon-SDM integration notes, section
4).

The tile's chains are stitched in the tile's layout and reach top pins
directly. In the RTL the tile's ``scan_out`` and the top's own ``scan_out``
bits are tied to 0.


6 Floorplan
===========

6.1 Tile
--------

The tile is a 2:1 rectangle (width twice the height) with horizontal rows, its
core sized for 58% utilization of the final placed cells. The planned size
follows from 3,100 um² of cells for 27,000 cells.

* Core area 3,100 / 0.58 = 5,345 um², so H = (5,345 / 2)^0.5 = 51.7 um and
  W = 103.4 um.
* In whole rows of 0.27 um and sites of 0.054 um this becomes 192 rows
  (51.84 um) by 1,920 sites (103.68 um), 5,375 um² and 57.7%.
* Margins of 1.08 um east and west and 0.54 um north and south keep the die at
  2:1, about 105.8 x 52.9 um (planned).

The layout sizes the core from the synthesized netlist once the scan swap and
the growth of repair and clock tree are added, so these figures move with the
first synthesis. At ``METRIC_W`` = 12 the built tile has 3,141.5 um² of cells
(20,641 placed cells), a core of 104.004 x 52.380 um in 194 rows, a die of
106.92 x 53.46 um (2:1) and 58.08% utilization (tile sign-off run 2); the
Rigaudon-SDM tile floorplan document derives these figures.

Data flows from north to south, from the input pins to the output pins,
whose edges, layers and order are given in the Rigaudon-SDM interface,
section 2.3. The X slice fills the west half and the Y slice the east half,
mirrored. The combiner, trees and LLR rounding sit in a centre band where the
slices meet. Power uses M1 and M2 rails and M5 and M6 straps, with supply pins
on M6. Signals use M1 to M6.

6.2 Bit-slice placement
-----------------------

Every register of the metric and class-sum pipeline (T2, T3 and T4) has an
assigned site in a column by polarization, point, subset or slot, and bit.
Bits stand in successive rows. X columns are west, the joint sums M[c] in the
centre and Y columns east. The groups are listed below for W = 12, which gives
144 x W registers in all.

==============  =========  ============================  ========
Group           Registers  Columns                       Side
==============  =========  ============================  ========
T2 X metrics    192        16, one per point             west
T2 Y metrics    192        16, one per point             east
T3 X minima     240        20, subset x 5 minima         west
T3 Y minima     240        20, subset x 5 minima         east
T4 CX sums      384        32, slot x 4 sums             west
T4 M sums       96         8, one per slot               centre
T4 CY sums      384        32, slot x 4 sums             east
Total           1,728
==============  =========  ============================  ========

A script places and fixes these registers after scan insertion and before
global placement. The tools place the logic around them. After routing at
least 95% of them (1,642 of 1,728) lie within 2 um of their sites, and the
report counts all three stages.

6.3 Top
-------

The top is a 2:1 rectangle with its wide sides north and south. Tiles stand in
a 3 x 3 grid of tile slots, all R0. Slot (column 2, row 1), beside the east
edge, holds the LLR buffer. Lanes fill the other slots in reading order from
the north-west corner, as listed below (column 0 west, row 0 south).

==========  ============  ============  ============
Row         Column 0      Column 1      Column 2
==========  ============  ============  ============
2 (north)   lane 0        lane 1        lane 2
1           lane 3        lane 4        LLR buffer
0 (south)   lane 5        lane 6        lane 7
==========  ============  ============  ============

Channels between slots are 10 um wide (planned, rounded up to the tile
placement step), against the limit of 12 um. They hold a lane's R2, R11 and L1
in strips beside its tile. The bands are listed below.

==========  ================  ===============================================================
Band        Width (planned)   Content
==========  ================  ===============================================================
North       6 um              stage A, feeders of row 2
South       10 um             stage B, ``clk_fab`` logic, synchronisers, snapshot,
                              broadcaster, reset, clock entry, scan pins
West        about 26 um       R1, R12, feeders of column 0
East        about 26 um       LLR output registers
==========  ================  ===============================================================

The height is 10 + 3 x 52 + 2 x 10 + 6 = 192 um and the width twice that,
384 um. The three tiles and two channels take 3 x 104 + 2 x 10 = 332 um, so
the 2:1 rule leaves 52 um for the west and east bands. The plan is therefore
about 384 x 192 um. The layout grows a band where its cells need more room and
keeps the 2:1 outline.

The six SRAMs (8.36 x 33.6 um each) stand in one row on the south side of the
buffer slot, 50.2 um wide, with their pins on M4 facing west. The pass-through
bus runs north to south on M7 over the tiles, each bit between its two pins
(Rigaudon-SDM interface, section 1.2), and no cell of the bus stands in a
west-east channel. Its 448 wires take 7.5% of the 6,000 M7 tracks across the
die.

M7 runs vertically and M6 horizontally, which sets the layers of the top's
pins given in the Rigaudon-SDM interface, section 1.2.

6.4 Power grid and IR drop
--------------------------

The tile uses M1 rails, M2 rails and M5 and M6 straps (5.4 um pitch,
planned), with its supply pins on M6. The top lays M7 straps over the whole
die onto the tiles' M6 pins and uses M1 rails and M5 and M6 straps elsewhere.
For IR each SRAM is taken at 3 mW, 18 mW in the buffer slot.

The static drop is limited to 3% per rail, and the drops of the two levels
add. The limit is therefore shared. The top may drop at most 2.4% from its
pins to the tiles' M6 pins and a tile at most 0.6% from its pins to its cells,
15.1 mV and 3.8 mV at 0.63 V.

Sign-off's ``ir`` check takes power at its power corner, TT (0.70 V), where
the power goals are judged. The drop at SS, 0.63 V, 100 C is measured with
the power corner at SS in configurations of its own (``make ir-ss``). For
release 1.4 it is 0.171% (1.08 mV) in ``sdm_tile_sg12`` and 1.397%
(8.80 mV) in ``sdm_top_sg12_r2``, against 0.6% and 2.4%; at TT the same
layouts give 0.167% and 1.189% (run record 037).


7 Clocking
==========

``clk_core`` enters at the south centre. The top's tree balances the top's
registers against the tiles' own insertion delay, taken from the tiles' timing
views, and each tile's clock pin is at its north centre. The SRAM clock pins,
through the two gates in each ``sdm_llr_ram``, hang on the register tree, not
on a tree of their own. After routing, each tile's leaf buffer is trimmed so
that the tile's mean register arrival lies at the middle of the top
registers that meet its pins, and a boundary register more than 15 ps from
that mean is moved to a nearer leaf or delayed by a buffer of its own
(sdm_top floorplan, section 8). Every top register that meets a tile pin is
clocked within 30 ps of that tile's mean register arrival at SS, TT and FF,
as section 8 requires. The SRAM timing view is typical only, so it carries a
10% derate at every corner. ``clk_fab`` enters beside ``clk_core`` and stays in
the south band. Flops and clock buffers are LVT. The planned skew bound is
30 ps at each level.


8 Timing targets
================

Timing is signed off at SS 0.63 V 100 C for setup and hold and at FF for hold,
with extracted parasitics and 5% on-chip variation. The targets are listed
below.

=============================  =======================================================
Target                         Value
=============================  =======================================================
Setup uncertainty              28 ps
Hold uncertainty               8 ps
``sym_in``, ``sym_vld``,       420 ps input delay
``sym_sof``
``dec_out``, ``dec_vld``       460 ps output delay
``llr_out``, ``llr_vld``,      370 ps output delay
``llr_sof``
``tx_in``, ``tx_out``          500 ps input and output delay
AHB-Lite (``h*``)              1.25 ns input and output delay on ``clk_fab``
Shift mode                     2 ns on every port at the 10 ns shift clock
Decision latency               at most 14 ``clk_core`` cycles, pin to pin
Cells                          LVT by default; SLVT at most 28% of cells at each level;
                               no RVT except for hold
=============================  =======================================================

A port budget is the external share of the clock period, counted from the
mean clock arrival at the block's registers. The clock pins, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have no budget in the
``func`` mode. With 28 ps uncertainty, flop overhead and 5% derate a
``clk_core`` stage has about 755 ps for logic at SS (planned), which sets the
T1 and T2 split of section 3.2. The 1.25 ns in and 1.25 ns out of the AHB-Lite
ports leave no time for logic in the data phase, so the slave decides its
responses as the Rigaudon-SDM interface, section 5.1, states.

The tile's input and output budgets follow from the top floorplan, with R2
and R11 beside each tile: a channel register drives a tile pin over at most
120 um of route, and its clock arrives within 30 ps of the tile's mean register
arrival. The derivation is written down in the budget derivation (Port
budgets, section 4). The budgets are listed below, in ``clk_core`` and the
``func`` mode. In the ``shift`` mode every tile port has 2,000 ps in and out.

==================================================  =========  ========  ========
Tile ports                                          Direction  Max (ps)  Min (ps)
==================================================  =========  ========  ========
``sym_in``, ``sym_vld``, ``cfg_*``, ``rst_n``       input      180       -5
``dec_out``, ``dec_vld``, ``llr_out``, ``llr_vld``  output     110       -45
``scan_in``, ``scan_en``                            input      185.185   0
``scan_out``                                        output     185.185   0
==================================================  =========  ========  ========

Both count from the mean clock arrival at the tile's registers. An input delay
is the time from the launching edge to the data's arrival at the tile pin. An
output delay is the time that the path outside the tile needs before the
capturing edge; the minimum of -45 ps means that the outside path holds a
value until 45 ps after the edge. These budgets hold only while the top keeps
its channel registers ``DFFHQNx2`` or stronger, with the routes and clock
arrivals above. The flat timing of the whole block checks that they do.


9 Verification
==============

9.1 Reference model
-------------------

The reference model (``model/sdm_model.py``) is Python 3.11 with the standard
library only. It uses the integer arithmetic of section 2, parameterised by
``METRIC_W`` (9 to 12, by default the value that ``sdm_pkg`` sets), and is bit-exact on every output bit of a
valid result. Its entry points are:

* ``demap(symbol, fmt, width)``, the label, the seven LLRs, the packed
  ``dec_out`` and ``llr_out``, and every intermediate figure;
* the packing of the 41 broadcast words and of symbols;
* ``TileCycleModel``, the tile at its ports cycle by cycle, with the token
  timing of section 3.3 and the registered reset of section 3.4;
* ``frame_read_order``, the 64 ``llr_out`` words of a frame in read order,
  and ``collect_frames``, the frame rules of the Rigaudon-SDM interface,
  section 7.1.

Its tests (``make test-model``) compare with figures derived by hand: the
worked example of section 2.10, ties, saturation, a saturated best slot, empty
class sets, no valid slot, LLR_SHIFT 0 and 7, extreme inputs and alphabet
points, and W = 9 and 12. In a failure-injection run, 17 deliberately broken
copies of the model (ties to the highest index or slot, no saturation,
truncating rounding, invalid slots read, token loads one stage off, and
others) each failed at least one of these tests.

9.2 Vector files
----------------

``model/gen_vectors.py`` (``make vectors``) writes four vector files for the
tile testbench, ``tests/cases/tile_vec_a.mem`` to ``_d.mem``, from fixed
seeds. They are read with ``$readmemh``. Each file has the layout below.

1. One ``//`` comment line naming the generator.
2. 41 lines of format words, 3 hex digits each, broadcast addresses 0 to 40 in
   order.
3. 1,024 lines of symbol records, 19 hex digits (76 bits) each: bits [72:49]
   ``sym_in``, [48:42] ``dec_out``, [41:0] ``llr_out``, bits [75:73] zero.

Each record is one valid symbol under the file's format. Case a has a random
4D-128 format with all 8 slots valid and LLR_SHIFT 2. Case b has 3 valid slots
that share one class bit, so one class tree is empty, and LLR_SHIFT 0. Case c
repeats alphabet points and pairs, so ties occur on most symbols, has four
valid slots with class bit 1 at 0, LLR_SHIFT 7 and most symbols at the
coordinate extremes. Case d has no valid slot. Every case mixes uniform random symbols with symbols
near valid labels' points (at most 3 steps off), so not all metrics saturate.

9.3 Testbenches
---------------

The tile testbench must check every result against the model, over the
vector files, random formats and symbols, format changes under full-rate
traffic (the token timing), a format applied with ``sym_vld`` low, the valids
falling after the stream, and reset from random and all-ones start states. The
top testbench is self-checking and written from this document and the
Rigaudon-SDM interface. It must compare every decision and every LLR of full
frames with the model, and run the AHB-Lite sequences with their ERROR and
wait cases, the frame rules, and each reset alone, in mid-traffic and at its
minimum length. Its sustained workload reports the figures
``decision_latency_cycles``, ``symbols_per_cycle`` and ``llrs_per_cycle``
and gives the activity for power.

9.4 Sign-off
------------

Sign-off runs the ``signoff`` command at both levels, tile first: the
testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in both modes at both corners, electrical
rules, placement and routing, antennas, the power grid and static IR drop,
DRC and LVS. The project's own scripts cover scan shift through every chain, a
four-state simulation with no control output unknown after reset, flat timing
of the whole block, tile utilization and outline, channel widths, the SLVT
share, bit-slice displacement, clock skew and insertion, and cells per level.
A measured figure in this document names the run that measured it. Every
other figure is planned.


10 Review table
===============

Each finding of the Rigaudon-SDM design review (DR-1 to DR-21), each finding
of this project's own (R-1 to R-3) and each change made as an ECO (E-1, E-2) has a
row below: its fix, the section that states the fix, the test or run that
shows it, and its state. The failing case and the severity of each finding
are given in the Rigaudon-SDM design review record. A state stays open until a named run shows the fix. "Shown" means
that the named tests pass on the RTL. "Closed" means that sign-off or a
layout run at the frozen RTL shows it as well. A section marked *interface*
is one of the Rigaudon-SDM interface, and the others are of this document.

.. list-table:: Review table
   :header-rows: 1
   :widths: 14 30 8 32 16

   * - Finding
     - Fix
     - Section
     - Test or run
     - State
   * - DR-1 LLRs split across SRAMs
     - Slices on LLR boundaries (10, 10, 9, 9, 9, 9 LLRs); ``llr_out`` in the
       same LLR order.
     - 4.3, interface 7.2
     - Top bench runs ``workload``, ``apply``, ``frames``, ``reset`` (every
       LLR of 279 full frames, slice by slice in read order); model tests
       ``BufferOrder``.
     - Shown
   * - DR-2 Pair table read after T4
     - T4 registers each slot's valid bit and {iX, iY}; only logic ahead of T4
       reads the pair table.
     - 3.2, 3.3
     - Tile bench run ``apply_traffic`` (60 applies under full-rate traffic);
       top bench run ``apply``; model test ``test_pair_switch_at_token``.
     - Shown
   * - DR-3 Clock gates drop the format broadcast
     - Valids, token and cfg port registers ungated; each stage's data gated by
       the valid that enters it.
     - 3.4
     - Tile bench run ``cfg_idle``; model test ``test_apply_without_symbols``.
     - Shown
   * - DR-4 One acknowledge for two events
     - A separate done toggle through its own synchroniser clears BUSY after
       the token leaves every tile's T7.
     - 4.4, 4.5
     - Top bench run ``apply`` (back-to-back APPLYs, APPLY while BUSY, writes
       in the snapshot wait).
     - Shown
   * - DR-5 Synchronous reset behind closed clock gates
     - Every gate whose registers carry a reset opens while reset is asserted.
     - 3.4
     - 52 RTL runs from random starts; four-state reset run
       (``make xcheck``); sign-off gate simulation from random and all-ones
       starts on the synthesized and final netlists.
     - Closed (sign-off run 3 of both levels)
   * - DR-6 AHB-Lite ERROR decided from write data
     - APPLY has its own address; every response comes from the registered
       address phase and state.
     - interface 5
     - Top bench runs ``ahb``, ``apply``, ``reset``; ``h*`` port budgets met
       at SS and FF.
     - Closed (top sign-off runs 2 and 3)
   * - DR-7 T1 too deep for the clock
     - T1 registers \|d\|; T2 forms the sum of squares as one folded array,
       then shifts and saturates.
     - 3.2
     - Tile placed at SS within 5% of the period; SLVT share at most 28%.
     - Closed (tile setup +36.0 ps at SS, SLVT 2.1%, tile sign-off run 2)
   * - DR-8 IR limit given whole to the top
     - The 3% per rail is shared: 2.4% in the top, 0.6% in a tile.
     - 6.4
     - Sign-off static IR drop at both levels.
     - Closed (tile 0.157%, top 1.07% at TT, sign-off runs 2; release 1.4
       at SS: tile 0.171%, top 1.397%, run record 037)
   * - R-1 Valid cycles outside a frame undefined
     - Only a valid cycle with ``sym_sof`` starts a frame; other valid cycles
       outside a frame are not stored and set no error.
     - interface 7.1
     - Top bench run ``frames``; model test ``test_stream_joined_mid_frame``.
     - Shown
   * - R-2 Bit-slice placement left out the T3 minima
     - The T3 registers get sites in columns by polarization, subset and bit,
       and the report counts them.
     - 6.2
     - Bit-slice report after routing: at least 95% of the T2, T3 and T4
       registers within 2 um of their sites.
     - Closed (1,728 of 1,728, 480 of them T3, tile layout run 010)
   * - R-3 Boundary registers clocked over 30 ps from their tile's mean
     - After routing, each tile's leaf buffer is trimmed to the middle of its
       boundary registers; a boundary register over 15 ps from the tile's
       mean moves to a nearer leaf or gets a delay buffer of its own.
     - 7, 8
     - Clock report (``make clock-report``) at SS, TT and FF on the flow's
       and sign-off's parasitics, which fails beyond 30 ps; flat timing of
       the whole block.
     - Closed (at most 23.61 ps at SS, 19.43 ps at TT, 17.12 ps at FF, flat on
       sign-off's parasitics, run 019)
   * - E-1 LLR of -32 on ``llr_out``
     - Symmetric saturation of ECO 1 in ``sdm_tile_llr_round``, in each of
       the seven LLRs. The top carries the LLRs unchanged.
     - 2.6, interface 2.1
     - ECO 1 tile bench run ``llr_bound`` (every LLR at -31, and some LLR
       at every LLR_SHIFT, with hand-derived results) and the check for
       100000 on ``llr_out`` in every run of both ECO 1 benches. The ECO 1
       tile fault ``eco1_fault_bound``, which puts the bound back at -32,
       fails ``llr_bound``. Model tests ``SymmetricBound``.
     - Closed (ECO 1 sign-off runs 1 and release run R4 of both levels, runs
       022 and 023)
   * - DR-9 Tile area at the drop-in outline
     - Die and core pinned at release 1.1's; no spare cells in the tile;
       closure area-neutral first; die-area goals with a minimum.
     - 11.3, 11.4
     - Floorplan check of the routed sg12 tile (57.5% to 58.5% of the
       core); ``die_area_um2`` goals; LEF abstracts equal to release 1.1's.
     - Closed (58.09%, tile run 2 of run 024; sg12 sign-off runs 1)
   * - DR-10 Port budgets scaled with the period
     - The requirements' port budgets at 833.333 ps; only ``clk_core`` and
       the crossing bound change.
     - 11.2
     - Release 1.1's top retimed at 833.333 ps; sign-off timing of
       ``sdm_top_sg12``; flat timing of the pair.
     - Closed (+27.52 ps retimed, run 024; +44.967 ps, ``sdm_top_sg12``
       sign-off run 1, run 025)
   * - DR-11 Metal-only route moves other wiring
     - Only the ECO's own nets are routed, in a scratch session from release
       1.2's final DEF with every other net special, and the new wiring is
       spliced in. ``[frozen]`` holds every routing layer with the ECO's nets
       excepted, and no cell is added, removed, moved or resized. The new
       input paths meet FF hold by their own gates and wire. Nets over about
       100 um are driven by ``INVx2``, ``BUFx2`` or ``OA22x2`` spares.
     - 12.2
     - Sign-off ``frozen`` and ``slack`` of ``sdm_top_sg12_eco2``; the list
       of changed masks.
     - Closed (33 nets rerouted, no cell changed; setup +47.414 ps, hold
       +6.233 ps; masks M1 to M4 and V1 to V3 only; run 027)
   * - E-2 Register interface revision B
     - ID reads 32'h5344_4D02, and a write to ID is refused with the
       two-cycle ERROR, decided in the address phase with the illegal
       transfers. Made metal-only on release 1.2's top.
     - 12, interface 4.1, 5.2
     - ECO 2 top bench run ``id_rev`` and the revision B register model in
       every run; the fault ``eco2_fault_id_okay``, which puts the OKAY
       back, must fail ``id_rev``; equivalence of the final netlist with
       the resynthesised ECO 2 RTL.
     - Closed (bench, coverage and mutants, Rigaudon-SDM verification,
       section 6.2; fault and equivalence in sign-off, run 027)
   * - DR-12 Earlier taps cannot replace the input port hold cells
     - Input port registers' offset from the mean planned at SS, TT and FF,
       with the mean's shift and a guard of at least 5 ps under 41.67 ps;
       the rest by delay in the port wire, and only then by hold cells,
       each counted. Target: at most half of release 1.3's hold cells
       behind input ports.
     - 13.2, 13.3
     - Sign-off ``clocks`` and ``slack`` of ``sdm_top_sg12_r2`` at SS and
       FF, ``sdm_top_sg12_r2`` sign-off run 2 (run record 030); hold cells
       behind input ports before and after, classification tables, run
       record 029.
     - Open (run record 030, section 2)
   * - DR-13 The named means do not reach the first draft's power goal
     - ``power_mw`` goal at most 200.5 mW; release 1.3's power measured by
       group first; the clock tree a means, sized from its measured power.
     - 13.2, 13.3
     - Sign-off ``power`` and ``goals`` of ``sdm_top_sg12_r2``,
       ``sdm_top_sg12_r2`` sign-off run 2 (run record 030); power by group
       of release 1.3 and of the new top, classification tables, run
       record 029.
     - Closed for the goal; clock tree not sized
   * - DR-14 Spare flops refused, off the chains, on the wrong clock
     - One spare flop per group on its group's domain (``clk_fab`` in
       ``ahb_0`` and ``ahb_1``); clock pin joined after the tree is built,
       then marked; SI and SE on its domain's chain and ``scan_en``; chain
       file and scan flush updated.
     - 13.4
     - Scan flush of the new top; sign-off ``crossings``, ``clocks`` and
       ``structure``; the spare check with the flops listed;
       ``sdm_top_sg12_r2`` sign-off run 2 (run record 030).
     - Closed (run record 030)
   * - DR-15 Released definition of ID[7:0] misstated
     - ID[7:0] is the register-interface revision. Release 1.4 reads
       revision B, as release 1.3. The mask set is named in the hand-off
       manifest only.
     - 12.1, 12.4, interface 4.1
     - ECO 2 top bench run ``id_rev`` on the new top, ``sdm_top_sg12_r2``
       sign-off run 1 (run record 029); the revision table (interface 4.1)
       and the release table (12.1); the mask set line of release 1.4's
       hand-off manifest.
     - Closed (run record 030)
   * - DR-16 Base figures taken from release 1.0
     - Every cell that the layout added is classified and power is split
       by group on release 1.3's final database first; the own targets
       count from those figures.
     - 13.2
     - Classification and power by group of release 1.3 and of the new
       top, classification tables, run record 029.
     - Closed (run records 029, 030)
   * - DR-17 The delay bound credits the clock paths
     - Late arrivals take couplings at x2 and early arrivals at x0, on clock
       and data paths alike, with credit on the shared clock path only; setup
       and hold at SS and FF.
     - 14.3
     - ``tests/run_xtalk_bound_check.sh``; SS and FF reports of every layout,
       run record 033.
     - Closed (run record 033)
   * - DR-18 No extraction holds the couplings across the levels
     - The top's nets that cross or border a tile are extracted from a merged
       layout with each tile's routed wiring; the difference from the
       per-level extraction is reported.
     - 14.3
     - Merged extraction and level difference of releases 1.1, 1.3 and 1.4,
       run record 033; ``tests/run_xtalk_levels_ci.sh``.
     - Closed for the released layouts (run record 033); couplings under
       0.1 fF are written as ground (timing 8.1)
   * - DR-19 The unchanged tile decides the new top's verdict
     - The released tile is analysed first and laid out anew where it fails;
       the analysis is a report on released layouts and a gate on new ones.
     - 14.1, 14.3
     - Tile analysis before the top, run record 033; ``sdm_tile_sg12_r3``,
       run record 034; ``make release`` with the analysis in each chain.
     - Open: ``make release`` with the analysis has not run
   * - DR-20 laypnr's cures cannot be confined to failing nets
     - The cures are not a means; each failing net is mended alone and
       priced against release 1.4's room.
     - 14.4
     - The new top's cells, sign-off ``goals`` and classification beside
       release 1.4's.
     - Open: the cures are off in every attempt (run record 035); the
       classification stops on the new delay cells
   * - DR-21 The clock rule was booked as a power cut
     - The clock rule is priced from release 1.4's clock nets with their
       rules; spacing where neighbours are close, shields only on named
       spans; power after each attempt with sign-off's power check alone.
     - 14.4
     - Sign-off ``power`` after each attempt; power by group beside release
       1.4's.
     - Open: priced and checked on attempts 1c and 6 (run record 035); no
       layout passes the analysis


11 Speed grade 1.2 GHz
======================

11.1 Scope
----------

The speed grade ``sg12`` is the same block with release 1.1's function (the
frozen RTL with ECO 1, LLRs from -31 to +31), implemented anew at a faster
``clk_core`` for a chip that runs eight blocks at 76.8 GBd. Its levels are
``sdm_tile_sg12`` and ``sdm_top_sg12``. Their designs keep the names
``sdm_tile`` and ``sdm_top``, and every port, port prefix, clock, mode and
instance name of sections 1 to 5. Latency (12 cycles, at most 14),
throughput (8 symbols and 56 LLRs a cycle) and ``METRIC_W`` (12) are
unchanged.

11.2 Clocks and budgets
-----------------------

=============================  =======================================================
Item                           Value
=============================  =======================================================
``clk_core``                   833.333 ps (1.2 GHz, the symbol rate over 64)
Uncertainty                    28 ps setup, 8 ps hold, as release 1.1
``clk_fab``                    2,500 ps, unchanged
Shift mode                     10 ns on both clocks, 2 ns on every port, unchanged
Crossings                      ``set_max_delay -ignore_clock_latency`` of one core
                               period, 833.333 ps, hold cut
Top port budgets               ``sym_*`` in 420 ps, ``dec_*`` out 460 ps, ``llr_*``
                               out 370 ps, ``tx_*`` in and out 500 ps, ``h*`` 1.25 ns,
                               minimum 0; as section 8
Tile port budgets              inputs 180 ps / -5 ps, outputs 110 ps / -45 ps, as
                               section 8; scan ports a fifth of the period,
                               166.667 ps
=============================  =======================================================

The top's port budgets are the requirements' and are not scaled with the
period: jitter, margin and the neighbours' outside paths do not shrink with
it (review row DR-10). The tile's budgets follow from the top floorplan as
section 8 derives them; that derivation holds the channel registers'
clock-to-output, the 120 um route, the derate and the 30 ps skew, and no
term of the period, so the figures stay. Only the scan ports, which take a
fifth of the period in the functional mode, change.

11.3 Drop-in
------------

1. The tile's die is 106.92 x 53.46 um and its core 104.004 x 52.380 um,
   194 rows of 1,926 sites, as release 1.1's. The floorplan takes both from
   its settings and does not size them from the netlist.
2. The top's die is 395.28 x 197.64 um, with release 1.1's 3 x 3 grid,
   bands, channels of at most 12 um and the pass-through bus on M7.
3. Pins, pin order and pin layers of both levels are release 1.1's, so that
   the LEF abstracts are equal. A chip floorplan built on release 1.1 takes
   the speed grade unchanged.
4. Cells and taps of the routed tile stay within 57.5% to 58.5% of the
   pinned core, at most 3,186.9 um2 (review row DR-9). Closure is
   area-neutral first: SLVT swaps share footprints with LVT cells, and every
   added cell, hold cells included, counts against that area.
5. SLVT stays at most 28% of the cells at each level.

11.4 Spare cells
----------------

The top carries spare cells for later metal-only ECOs, about 1% of its
cells, in small groups over the bands and channels beside the AHB-Lite
slave and format registers, the broadcaster, the feeders and the LLR
buffer. Their inputs are tied and their outputs open. A script places them
after global placement and marks them so that repair and fill keep them.
The tile carries none: its 58% budget at the pinned core leaves no room,
and a tile change stays an all-layer ECO, as ECO 1 was. The sdm_top
floorplan lists their kinds, groups and sites.

11.5 Power and IR drop
----------------------

Power rises about in proportion to the clock. The static drop stays within
3% per rail: 2.4% in the top and 0.6% in a tile, as section 6.4.


12 ECO 2: register interface revision B
=======================================

12.1 Function
-------------

ECO 2 is the block's first metal-only ECO. It makes revision B of the
register interface on release 1.2's top, ``sdm_top_sg12``, and the result
is release 1.3. Revision B differs from revision A in two points only,
which the Rigaudon-SDM interface, sections 4.1 and 5.2, specifies: ID reads
32'h5344_4D02, and a write to ID is refused with the two-cycle ERROR, as an
illegal transfer is. Everything else is release 1.2's: ECO 1's LLR range,
every other register and response, the snapshot wait, BUSY, the reset
values, ``clk_core`` at 833.333 ps and every port budget. The releases and
their revisions are listed below.

=======  ========================================  ============  ==================
Release  Levels                                    ``clk_core``  Register interface
=======  ========================================  ============  ==================
1.0      ``sdm_tile``, ``sdm_top``                 925.926 ps    A
1.1      ``sdm_tile_eco1``, ``sdm_top_eco1``       925.926 ps    A
1.2      ``sdm_tile_sg12``, ``sdm_top_sg12``       833.333 ps    A
1.3      ``sdm_tile_sg12``, ``sdm_top_sg12_eco2``  833.333 ps    B
1.4      ``sdm_tile_sg12``, ``sdm_top_sg12_r2``    833.333 ps    B
=======  ========================================  ============  ==================

Release 1.1 has no spare cells, so revision B at 1.08 GHz would be an
all-layer ECO like ECO 1. It is not part of these releases.

Release 1.4 is ``sdm_top_sg12_r2``, a new all-layer implementation of the
speed grade's top with release 1.3's function (section 13). It reads
register interface revision B, and its mask set is named in its hand-off
manifest (section 12.4).

The slave decodes a write to ID in the address phase and joins it to the
illegal-transfer condition, so ``hreadyout``, ``hresp`` and the data-phase
valid follow it. ``ID_VALUE`` becomes 32'h5344_4D02. No register is added,
removed or renamed, and the response registers keep their reset. The RTL
and bench changes are one patch on ECO 1's patched copy, applied in a copy
of its own (``make eco2-src``). The reference model holds no register map
and does not change.

12.2 Metal-only change
----------------------

The start is release 1.2's routed top. Every cell keeps its master and its
place, fill included, and only wires and vias change. The new logic is
built from the spare groups ``ahb_0`` and ``ahb_1`` beside
``u_format.u_ahb_regs`` (section 11.4), and from the nearest other groups
only if these run short. Gates that the change leaves without a load stay
in place. A net longer than about 100 um is driven by an ``INVx2``,
``BUFx2`` or ``OA22x2`` spare, not by a ``NOR2x1`` or ``XOR2x1``.

Only the ECO's own nets are routed. The stock incremental route on a routed
database also moves neighbouring wires and clock trunks (review row DR-11),
so the ECO routes in a scratch session from release 1.2's final DEF, in
which every other net is special with its shapes, and splices the new
wiring into the patched DEF. The changed wires use M1 to M4 and V1 to V3.
M5 to M7 and V4 to V6, with the supply straps and the pass-through bus,
stay as released, and every other net keeps its wiring on every layer.

The changed paths are in ``clk_fab``: from the AHB-Lite address-phase
inputs (1.25 ns budget) to the ``hreadyout``, ``hresp`` and data-phase
registers, and from the data-phase registers to ``hrdata[1:0]`` (1.25 ns).
A metal-only change can add no delay cell, so the new input paths meet hold
at FF by their own gates and wire. The new term feeds only registers that
carry the ``clk_fab`` reset, as in release 1.2. No ``clk_core`` path, no
tile and no scan chain changes, and no flop is added or removed.

12.3 Implementation
-------------------

1. The patch is 15 spare gates (``flow/sdm_top_sg12_eco2/patch.txt``):
   six of ``ahb_0`` decode a word write to offset 0x000 (``haddr[7:2]``
   zero and ``hwrite``) and AND it with release 1.2's accepted-transfer
   net, which carries the fabric reset released; one ``BUFx2`` of
   ``format_sync`` repeats the term half way to ``ahb_1``; eight of
   ``ahb_1`` turn the D of ``hreadyout`` and ``data_phase_valid`` low and
   the D of ``hresp`` high for it, and turn ``hrdata[0]`` to 0 and
   ``hrdata[1]`` to 1 in a read of ID. In reset the term is 0, so the
   response registers keep their reset values.
2. 33 nets are routed: 15 new, 8 released nets that gain a spare input and
   10 that lose a pin. Each released one lay on M2 to M4 only, so the
   change leaves M5 to M7 as released.
3. Masks M1, V1, M2, V2, M3, V3 and M4 change; every base layer and every
   layer above M4 is release 1.2's. The LEF abstract, the pins and the
   outline are release 1.2's.
4. The changed paths keep over 250 ps of setup at SS and over 84 ps of hold
   at FF on extracted wires; every net is within the slew limit.

Run record 027 gives the plan, the edit and the result against the plan;
run record 028 gives release 1.3's run.

12.4 Revision and mask set
--------------------------

ID[7:0] is the register-interface revision: 0x01 in revision A and 0x02 in
revision B (Rigaudon-SDM interface, section 4.1). A release takes a new
revision only when it changes what software sees at the registers. A new
mask set that changes nothing software sees keeps the revision, so release
1.4 reads 32'h5344_4D02 as release 1.3 does. Every other register, field
and response is unchanged.

The mask set of a release is named in its hand-off manifest only, in a
line of its own (Rigaudon-SDM integration notes, section 1). The manifest
writer takes the name from ``MANIFEST_MASK_SET`` and refuses it empty. For
release 1.4 the line reads as below. The manifests of releases 1.0 to 1.3
carry no such line and are written as before.

.. code-block:: text

   # mask set sdm_top_sg12_r2 (release 1.4), all layers


13 Release 1.4: the speed grade's top implemented anew
======================================================

13.1 Scope
----------

``sdm_top_sg12_r2`` is a new all-layer implementation of the speed grade's
top with release 1.3's function, bit for bit. The top is synthesised anew
from ECO 2's patched copy (``make eco2-src``) and laid out again, to recover
the cells and power that release 1.2's layout spends on port hold cells,
repair buffers and the clock tree, and to give each spare group a flop for
later metal-only ECOs. The tiles are ``sdm_tile_sg12`` unchanged, with
their views and their sign-off run. The benches, ECO 1's patch and ECO 2's
patch do not change. The register interface stays revision B (section
12.4).

The top is a drop-in for releases 1.2 and 1.3. Its outline, 3 x 3 grid,
tile and SRAM places, bands, channels, pins, pin order, pin layers and
power grid are release 1.2's, and its LEF abstract equals release 1.2's
byte for byte. ``[frozen]`` holds ports, pins, pin order and outline
against release 1.3's final DEF. Every base layer changes.

13.2 Limits and targets
-----------------------

The limits are ``sdm_top_sg12``'s: ``clk_core`` at 833.333 ps, the
uncertainty, every port budget of section 11.2, ``clk_fab``, the shift
mode, the IR drop, M7 and the outline. Two goals on the sign-off figures
and the project's own targets are added, as listed below.

=================================  =====================  ==============================================
Figure                             Target                 Base
=================================  =====================  ==============================================
``cell_area_um2``, goal            at most 2,590 um²      5% under release 1.2's 2,729.8 um² (run 025)
``power_mw``, goal                 at most 200.5 mW       1 mW under release 1.3's 201.52 mW (run 027),
                                                          on the workload at 833.333 ps
Top cells                          at most 15,000         release 1.2: 17,609 (run 025)
Hold cells behind input ports      at most half of        release 1.3: 1,394 (run 029)
                                   release 1.3's count
Setup at SS, sign-off              at least +27.5 ps      review row DR-10
Hold margin of the flow            5 ps, kept             release 1.2's flow settings
Flat hold at FF                    at least +2.03 ps      release 1.2 (run 025)
Power by group                     table before and       release 1.3 (run 029)
                                   after
=================================  =====================  ==============================================

The own targets count from release 1.3's measured figures (review row
DR-16). Before the layout, every cell that the layout added to release
1.3's final database is classified by stage, by cause (slew, capacitance,
fanout, wire length, setup, hold) and by net class (symbol feeders,
decision return, LLR write and read, pass-through, format path, scan,
clock, reset, ties), and sign-off's power of release 1.3 is split by group
(tiles, SRAMs, clock tree, registers, hold cells, repair buffers, other
logic, wires). A target missed after three different, well-founded
attempts stays a listed miss with its best figure and its cause.

13.3 Means
----------

Every means below comes from a report. None eases a budget, uncertainty,
derate, margin, slew or fanout limit.

1. Input hold (review row DR-12). Sign-off holds every port register within
   5% of the period, 41.67 ps, of the mean clock arrival at every corner,
   and hold at FF asks for the data about 43.7 ps after the reference at
   ``tx_in`` (top layout run 015). Earlier clock taps alone therefore cannot
   replace the port hold cells. The offset of the input port registers
   from the mean is planned at SS, TT and FF, with the mean's own shift and
   a guard of at least 5 ps under 41.67 ps. The rest of the need is met by
   delay in the port wire, that is by the registers' distance from their
   pins, since ASAP7's one RC set delays a wire as much at FF as at SS.
   Hold cells come last, and each is counted.
2. Long nets by plan. The feeders, the returns and the LLR buses are
   assigned to M4 to M6 in the bands and channels, with repeater sites
   along them and repair settings chosen from the nets' lengths. Registers
   are placed against their fan-in and fan-out, and setup repair is
   confined to failing paths.
3. Clock tree (review row DR-13). The trunk and leaf buffers are sized
   from the tree's measured power and the registers' spread, not from
   stock settings, within the 30 ps clock-arrival bound of section 7.

13.4 Spare cells
----------------

The 18 spare groups of release 1.2 stay at their places (sdm_top
floorplan, section 11). Each free gate's pins are clear of other wiring,
and each tie cell stays within the fanout limit. Each group also
holds one spare flop (review row DR-14), as listed below.

1. The flop is clocked from its group's domain: ``clk_fab`` in ``ahb_0``
   and ``ahb_1``, ``clk_core`` in every other group.
2. Its clock pin is joined to the tree after the tree is built, as the
   SRAM clock pins are, and only then is it marked ``set_dont_touch``.
3. Its D is tied. Its SI and SE are on its domain's scan chain and
   ``scan_en``, and the chain file and the scan flush include it.

If the tree builder still refuses a spare flop, the run record says so with
the cause.

13.5 As built
-------------

Run record 030 gives the attempts and figures; this list says which of the
means of sections 13.3 and 13.4 the layout carries.

1. Built: laypnr's crosstalk cures are off (they buffered nets into and
   over the tiles for edges of about 71 ps, which no limit asks for);
   ``repair_design`` keeps every Liberty limit. One ``HB4xp67`` is the only
   delay cell of hold repair. Each group has its spare flop, joined to a
   leaf after the tree and then marked; the tree builder refused none.
   Each tie drives at most five inputs.
2. Tried and not kept: earlier clock taps for the input-port registers
   (the need moves to the next stage), port wires of 10 um (about 2 ps at
   FF), larger clock-tree leaf clusters (a later tree, -27 ps of setup),
   power recovery after global routing (more logic area, hold under the
   margin).
3. Not built: layer assignment of feeders, returns and LLR buses to M4 to
   M6 with repeater sites; a clock tree sized from its measured power; the
   free gates' pins kept clear of other wiring. Hold cells behind input
   ports stay at 1,344 against the target of at most 697.

14 Release 1.5: signal integrity of the speed grade's top
=========================================================

14.1 Scope
----------

Release 1.4 turned laypnr's crosstalk cures off, and the sign-off command
judges no crosstalk, so no released layout carries a statement on
crosstalk. Release 1.5 gives the block its own crosstalk analysis, runs it
on every current release, and lays the speed grade's top out anew as
``sdm_top_sg12_r3`` so that it passes the analysis by design. The tile is
analysed first; where it fails after refinement it is laid out anew as
``sdm_tile_sg12_r3`` (review row DR-19).

Function is release 1.4's: the top is built from ECO 2's patched copy with
a synthesis equal to release 1.4's, ID reads 32'h5344_4D02, and ECO 2's
fault fails ``id_rev``. Both new levels are drop-ins: the top's LEF abstract
equals release 1.2's byte for byte and ``[frozen]`` holds ports, pins, pin
order and outline against release 1.4's final DEF; the tile keeps the
pinned core, pins, pin order and abstract of ``sdm_tile_sg12``, its function
and bit-slice placement, within the 58% budget. The benches, ECO 1's patch
and ECO 2's patch do not change. The register interface stays revision B.

14.2 Limits and targets
-----------------------

The limits of ``sdm_top_sg12_r3`` are ``sdm_top_sg12_r2``'s, the recovery
goals included (``cell_area_um2`` at most 2,590 um², ``power_mw`` at most
200.5 mW); those of ``sdm_tile_sg12_r3`` are ``sdm_tile_sg12``'s.

=================================  =====================  ==============================================
Figure                             Target                 Base
=================================  =====================  ==============================================
Crosstalk analysis (section 14.3)  passes flat, ``func``  released layouts: a report (review row DR-19)
                                   and ``shift``, SS and
                                   FF, after refinement
Setup at SS, sign-off              at least +27.5 ps      review row DR-10
Hold margin of the flow            5 ps, kept             release 1.2's flow settings
Flat hold at FF                    at least +2.03 ps      release 1.2 (run 025)
Top cells                          at most 15,000         release 1.4: 12,105 (run 030)
Hold cells behind input ports      at most 1,344          release 1.4 (run 030)
Power by group                     beside release 1.4's   release 1.4 (run 030)
=================================  =====================  ==============================================

Every means is priced against release 1.4's room: 2,895 cells under the
15,000 target, 263 um² under the area goal and 0.12 mW under the power
goal. A target missed after three different, well-founded attempts stays a
listed miss with its best figure and its cause.

14.3 Crosstalk analysis
-----------------------

The analysis is the project's own check (sign-off has none). Its method,
bounds, margins and omissions are in the timing document, section 8. In
short:

1. Each layout is extracted with its couplings on sign-off's rules, and each
   net's total must agree with sign-off's parasitics within 0.1% or
   0.01 fF, or the analysis fails.
2. The top's nets that cross or border a tile are extracted from a merged
   layout in which each tile instance carries its routed wiring (review
   row DR-18).
3. Delay bound (review row DR-17): late arrivals take couplings at x2 and
   early arrivals at x0, on clock and data paths alike, with credit on the
   common clock path only; flat, ``func`` and ``shift``, SS and FF, setup
   and hold; slack at least 0.
4. Refinement only by what the same timing shows: quiet nets by the mode's
   case analysis and scan-only nets in ``func``; switching windows within a
   clock. ``clk_core`` and ``clk_fab`` always overlap; format nets switch.
5. Glitch: each net's peak against the receivers' noise margin at the
   corner, from the kit's cells by ngspice (``scripts/xtalk/margins.tsv``).
6. On releases 1.1, 1.3 and 1.4 the analysis is a report whose misses are
   listed; on the new layouts it is a gate. It runs in each release chain
   beside flat timing.

14.4 Means
----------

Each means comes from the analysis of release 1.4. None eases a budget,
uncertainty, derate, margin, slew or fanout limit, and laypnr's crosstalk
cures are not a means (review row DR-20): they are one switch for the
whole design.

1. Clock nets (review row DR-21): a spacing rule priced first from release
   1.4's extracted clock nets with the rules they already carry; spacing
   where neighbours are close; shields only on trunk spans that the
   analysis names.
2. Long nets by plan: feeders, returns, LLR buses and the pass-through bus
   on named layers, with spacing where the analysis names victims;
   repeaters from the nets' lengths.
3. Each net that still fails is mended by an edit on that net alone: a rule
   or layer range, a placed repeater, or a resized driver.
4. Power is checked after each attempt with sign-off's power check alone.

14.5 Spare cells
----------------

Release 1.4's 18 groups stay, each with its flop, at the same places. Each
free gate's pin is kept clear of design nets and has a free access point,
measured by the spare-pin clearance check on the new top.

14.6 As built
-------------

Run records 033 to 036 give the figures; this list says where release 1.5
stands.

1. Built: the crosstalk analysis with its refusing cases in ``make ci``;
   its reports on releases 1.1, 1.3 and 1.4, whose misses are listed (run
   record 033); the decision on the tile (``sdm_tile_sg12`` fails after
   refinement); the drop-in ``sdm_tile_sg12_r3``, which passes the delay
   bound in both modes at both corners and sign-off (run record 034).
2. Built: release 1.5's top on release 1.5's tile. Sign-off, flat timing,
   the analysis, the GDS and the hand-off folder ``build/handoff_sg12_r3``
   read ``sdm_tile_sg12_r3``'s views, layout and run; the top's layout
   stages read ``sdm_tile_sg12``'s timing views, on whose clock tree the
   span rule's nets are named (run record 036). ``make release-1.5`` is
   the release's chain.
3. Not met: ``sdm_tile_sg12_r3`` fails the glitch check (96 held levels over
   their margin at func SS) and draws 0.208 mW more than ``sdm_tile_sg12``,
   1.66 mW over eight tiles against the top's 0.12 mW of room. The top's
   sign-off is therefore open on its power goal: 202.08 mW against at most
   200.5 mW.
4. Not met: no layout of ``sdm_top_sg12_r3`` passes the analysis. Four
   means were tried (clock leaf spacing, a hold guard on clock pins, trunk
   and span spacing on M7 and named M6 spans, delay cells on failing data
   pins); the best (attempt 6, with ``sdm_tile_sg12_r3``) leaves hold
   misses at ``tx_in`` (-5.55 ps at func SS), two setup misses at the top
   (-20.55 and -10.18 ps) and 4,149 held levels over their glitch margin,
   and misses the targets on hold cells behind input ports (1,512 against
   1,344) and on spare pins (438 of 558 clear of design nets, 5 without a
   free access point).
5. DRC: sign-off's draw and seeded draws 1 to 8 of the new top checked
   500 of 800 windows, each passing; 62 of the 83 span-rule windows and
   186 of the 246 trunk-rule windows are among them (run record 036).
6. Release run R10: chains 1.1 to 1.4 pass under the release bars with the
   analysis of each release in its chain; chain 1.5 builds every result
   and fails on the misses above and on the spare pins (run record 036).
