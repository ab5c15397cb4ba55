.. ---------------------------------------------------------------------------
.. interface.rst : Rigaudon-SDM ports, registers and behaviour at them
.. ---------------------------------------------------------------------------

======================
Rigaudon-SDM interface
======================

Rigaudon-SDM takes eight symbols a cycle on its west edge. It returns their
decisions on the west edge 12 cycles later and their LLRs, frame by frame, on
the east edge. Formats are written through an AHB-Lite slave on ``clk_fab``.
``sdm_tile``, the hardened demapper of one lane, has its own ports, which are
specified here as well. The function (labels, metrics, LLRs) is given in the
Rigaudon-SDM specification, section 2, and the reference model computes it.
Figures marked *planned* have not been measured by a run.


1 sdm_top ports
===============

1.1 Port list
-------------

The ports of ``sdm_top`` are listed below. Their input and output delay
budgets, in both modes, are the timing targets of the Rigaudon-SDM
specification, section 8.

================  ====  =====  ============  ======  ==============================================
Port              Dir   Width  Clock         Edge    Description
================  ====  =====  ============  ======  ==============================================
``clk_core``      in    1      (clock)       south   core clock, 925.926 ps
``clk_fab``       in    1      (clock)       south   fabric clock, 2,500 ps, asynchronous
``rst_n``         in    1      async         south   reset, active low
``scan_en``       in    1      both          south   scan shift enable, clock gates' test enable
``test_mode``     in    1      both          south   bypasses the reset synchronisers
``scan_in``       in    40     per chain     south   scan chain inputs
``scan_out``      out   40     per chain     south   scan chain outputs
``sym_in``        in    192    ``clk_core``  west    symbols, lane i at [24i+23:24i]
``sym_vld``       in    1      ``clk_core``  west    ``sym_in`` valid
``sym_sof``       in    1      ``clk_core``  west    first valid cycle of a frame
``dec_out``       out   56     ``clk_core``  west    decisions, lane i at [7i+6:7i]
``dec_vld``       out   1      ``clk_core``  west    ``dec_out`` valid
``llr_out``       out   336    ``clk_core``  east    LLRs of one frame word, LLR n at [6n+5:6n]
``llr_vld``       out   1      ``clk_core``  east    ``llr_out`` valid
``llr_sof``       out   1      ``clk_core``  east    first read cycle of a frame
``tx_in``         in    448    ``clk_core``  north   pass-through bus in
``tx_out``        out   448    ``clk_core``  south   pass-through bus out
``hsel``          in    1      ``clk_fab``   south   AHB-Lite select
``haddr``         in    12     ``clk_fab``   south   byte address
``htrans``        in    2      ``clk_fab``   south   transfer type
``hwrite``        in    1      ``clk_fab``   south   write
``hsize``         in    3      ``clk_fab``   south   transfer size
``hready``        in    1      ``clk_fab``   south   bus ready
``hwdata``        in    32     ``clk_fab``   south   write data
``hreadyout``     out   1      ``clk_fab``   south   slave ready
``hresp``         out   1      ``clk_fab``   south   response, 1 = ERROR
``hrdata``        out   32     ``clk_fab``   south   read data
================  ====  =====  ============  ======  ==============================================

Every ``clk_core`` and ``clk_fab`` input lands on a flop and every output
leaves one. Scan chains j = 0 to 31 are tile i's chains (``scan_in[4i+3:4i]``
to ``scan_out[4i+3:4i]``), chains 32 to 38 are the top's ``clk_core`` chains
and chain 39 the top's ``clk_fab`` chain.

1.2 Pin order
-------------

Pins on the north and south edges are on M7 and pins on the west and east
edges on M6. The lanes' tile slots are given in the Rigaudon-SDM
specification, section 6.3 (lanes 0 to 2 in the north row, 3 and 4 in the
middle row, 5 to 7 in the south row, each row from west to east). The pins
stand on each edge in the order below.

West edge, by tile row from north to south:

1. For each row, the ``sym_in`` pins of the row's lanes stand in the strip
   above the row and the ``dec_out`` pins in the strip below it. Each run
   takes the free slots nearest its centre, so where a channel holds one
   row's decisions and the next row's symbols, a run that finds no room
   on its own side continues past the other run. This places
   ``sym_in[120:127]`` below ``dec_out[21:34]`` and ``sym_in[95]`` above the
   north row's decisions.
2. Within each group the lowest lane is northmost, and each lane's bits run
   from its most significant bit at the north to bit 0 at the south.
3. ``sym_vld``, ``sym_sof`` and ``dec_vld`` stand together at the middle of
   the edge.

East edge, south to north, in one run centred on the LLR buffer's slot:
``llr_sof``, ``llr_vld``, then ``llr_out[0]`` to ``llr_out[335]``.

North edge, west to east: ``tx_in[0]`` to ``tx_in[447]``, spread evenly over
the edge between the M7 supply straps.

South edge:

1. ``tx_out[i]`` stands at the x of ``tx_in[i]``.
2. ``clk_core`` stands at the centre.
3. West of the centre, from west to east: ``clk_fab``, ``rst_n``, ``hsel``,
   ``hwrite``, ``hready``, ``htrans[0:1]``, ``hsize[0:2]``, ``haddr[0:11]``,
   ``hwdata[0:31]``.
4. East of the centre, from west to east: ``scan_en``, ``test_mode``,
   ``hreadyout``, ``hresp``, ``hrdata[0:31]``, ``scan_in[32:39]``,
   ``scan_out[32:39]``.
5. Under the west end of each lane's tile column: ``scan_in[4i]``,
   ``scan_in[4i+1]``, ``scan_out[4i]``, ``scan_out[4i+1]``. Under its east end
   the same for bits 4i + 2 and 4i + 3.


2 sdm_tile ports
================

2.1 Port list
-------------

The ports of ``sdm_tile`` are listed below, in the RTL's order. All are on
``clk_core``. The input and output budgets are listed in the Rigaudon-SDM
specification, section 8, are derived in the budget derivation (Port
budgets, section 4) and stand in the tile's constraints.

================  ====  =====  ======  ====================================================
Port              Dir   Width  Edge    Description
================  ====  =====  ======  ====================================================
``clk_core``      in    1      north   core clock
``rst_n``         in    1      north   reset, synchronous, active low, registered first
``scan_en``       in    1      north   scan shift enable, clock gates' test enable
``scan_in``       in    4      north   scan chain inputs (unread in the RTL)
``scan_out``      out   4      south   scan chain outputs (0 in the RTL)
``sym_in``        in    24     north   {YQ, YI, XQ, XI}, XI [5:0], XQ [11:6], YI [17:12], YQ [23:18]
``sym_vld``       in    1      north   ``sym_in`` valid
``cfg_we``        in    1      north   format word write
``cfg_addr``      in    6      north   format word address, 0 to 40
``cfg_wdata``     in    10     north   format word
``cfg_apply``     in    1      north   format apply token
``dec_out``       out   7      south   label {c[2:0], iX[1:0], iY[1:0]}
``dec_vld``       out   1      south   ``dec_out`` valid
``llr_out``       out   42     south   LLR k at [6k+5:6k], k = label bit
``llr_vld``       out   1      south   ``llr_out`` valid, equal to ``dec_vld``
================  ====  =====  ======  ====================================================

Each LLR is a 6-bit two's complement value. Its range is -32 to +31 in
release 1.0 and -31 to +31 in ECO 1, where the code 100000 never appears on
``llr_out`` of either level. The top carries the tiles' LLRs unchanged.

2.2 Format words
----------------

The broadcast port writes the 41 format words listed below. Other addresses
are ignored, and so are unused data bits.

==========  ===============  ============================================
Address     Word             Fields of ``cfg_wdata``
==========  ===============  ============================================
0 to 15     ALPHA_X[p]       [4:0] I, [9:5] Q, two's complement
16 to 31    ALPHA_Y[p]       [4:0] I, [9:5] Q, two's complement
32 to 39    PAIR[c]          [1:0] sY, [3:2] sX, [4] valid
40          CTRL             [2:0] LLR_SHIFT
==========  ===============  ============================================

2.3 Pin order
-------------

Inputs are on the north edge and outputs on the south edge, signal pins on M5
and supply pins on M6. Within a bus bit 0 is westmost. The order is listed
below from west to east.

North edge:

1. ``scan_in[0]``, ``scan_in[1]``
2. ``sym_in[5:0]`` (XI), ``sym_in[11:6]`` (XQ)
3. ``cfg_we``, ``cfg_addr[5:0]``, ``cfg_wdata[9:0]``, ``rst_n``
4. ``clk_core``, at the centre
5. ``scan_en``, ``cfg_apply``, ``sym_vld``
6. ``sym_in[17:12]`` (YI), ``sym_in[23:18]`` (YQ)
7. ``scan_in[2]``, ``scan_in[3]``

South edge:

1. ``scan_out[0]``, ``scan_out[1]``
2. ``llr_out[23:12]`` (LLRs 2 and 3, the X index bits)
3. ``llr_out[41:24]`` (LLRs 4 to 6, the class bits)
4. ``dec_out[6:0]``, ``dec_vld``, ``llr_vld``
5. ``llr_out[11:0]`` (LLRs 0 and 1, the Y index bits)
6. ``scan_out[2]``, ``scan_out[3]``

2.4 Tile timing
---------------

A symbol on the ports in cycle k with ``sym_vld`` high has its results on
the ports in cycle k + 8, with ``dec_vld`` and ``llr_vld`` high. In a cycle
with ``dec_vld`` low, ``dec_out`` and ``llr_out`` hold the values of the last
valid symbol. They are undefined from reset until the first valid symbol
leaves.

A format change on the broadcast port follows the rules below, with
``cfg_apply`` high in cycle n.

1. Words written up to cycle n - 1 form the new format.
2. The symbol in cycle n and every earlier one are demapped under the old
   format. The symbol in cycle n + 1 and every later one are demapped under
   the new format.
3. ``cfg_we`` is low in cycles n to n + 7. The result of a symbol is not
   defined if this rule is broken.
4. ``cfg_apply`` needs no valid symbol, and is taken with ``sym_vld`` low.

``rst_n`` is registered before use. A transfer on ``sym_vld``, ``cfg_we`` or
``cfg_apply`` in cycle k is taken when ``rst_n`` was high in cycle k - 1.
Reset clears the valids, the token and every format register, so after reset
the tile has no valid slot and gives label 0 with all LLRs 0.


3 Symbols, decisions and LLRs at the top
========================================

A cycle with ``sym_vld`` high carries one symbol per lane. The eight
decisions of that input cycle leave together on ``dec_out``, 12 ``clk_core``
cycles later, with ``dec_vld`` high. The block takes a new symbol bus every
cycle, with no stall and no back-pressure. In a cycle with ``dec_vld`` low,
``dec_out`` holds. Decision bits follow the label, LLR bits the label bits of
the Rigaudon-SDM specification, section 2.1.

``tx_out`` repeats ``tx_in`` two ``clk_core`` cycles later, in functional mode,
with or without reset. The bus has no valid.

LLRs leave through the LLR buffer by frames (section 7).


4 Registers
===========

4.1 Register map
----------------

The registers sit on the AHB-Lite port in ``clk_fab``, at the byte offsets of
``haddr[11:0]`` listed below. All registers reset to 0. Unused bits read 0.

==============  ===========  ======  =========================================================
Offset          Name         Access  Content
==============  ===========  ======  =========================================================
0x000           ID           RO      32'h5344_4D01 in revision A, 32'h5344_4D02 in revision B
0x004           CTRL         RW      [2:0] LLR_SHIFT
0x008           APPLY        WO      a write starts a format apply, a read gives 0
0x00C           STATUS       RO/W1C  [0] BUSY, [1] FRAME_ERR
0x040 + 4p      ALPHA_X[p]   RW      p = 0 to 15, [4:0] I, [9:5] Q
0x080 + 4p      ALPHA_Y[p]   RW      p = 0 to 15, [4:0] I, [9:5] Q
0x0C0 + 4c      PAIR[c]      RW      c = 0 to 7, [1:0] sY, [3:2] sX, [4] valid
==============  ===========  ======  =========================================================

Every other offset (0x010 to 0x03C and 0x0E0 to 0xFFC) is unmapped. CTRL,
ALPHA_X, ALPHA_Y and PAIR are the format registers, 363 bits in all. They
read back the values last written, not the format in use in the tiles.

The register interface has two revisions, listed below. ID[7:0] is the
register-interface revision, so software can tell them apart. The two
revisions differ only in the ID value and in the response to a write to ID
(section 5.2).

========  ===============  =======  ===========  =======================
Revision  ID               ID[7:0]  Write to ID  Releases
========  ===============  =======  ===========  =======================
A         32'h5344_4D01    0x01     OKAY         1.0, 1.1, 1.2
B         32'h5344_4D02    0x02     ERROR        1.3 (ECO 2), 1.4
========  ===============  =======  ===========  =======================

A release takes a new revision only when it changes what software sees at
the registers. A new mask set that changes nothing software sees keeps the
revision, so release 1.4, a new all-layer mask set of the speed grade's top
with release 1.3's function, reads revision B as release 1.3 does. The mask
set of a release is named in its hand-off manifest only (Rigaudon-SDM
integration notes, section 1), and no register holds it.

4.2 Fields
----------

The fields are listed below.

==============  ======  ==========  ===========================================================
Register        Bits    Access      Meaning
==============  ======  ==========  ===========================================================
CTRL            [2:0]   RW          LLR_SHIFT, 0 to 7
APPLY           [31:0]  WO          a write starts an apply, its data is ignored
STATUS          [0]     RO          BUSY: an apply is in progress, or the core domain is in reset
STATUS          [1]     RO, W1C     FRAME_ERR, set when a frame restarts inside a frame
ALPHA_X[p]      [4:0]   RW          I of X point p, two's complement
ALPHA_X[p]      [9:5]   RW          Q of X point p, two's complement
ALPHA_Y[p]      [4:0]   RW          I of Y point p
ALPHA_Y[p]      [9:5]   RW          Q of Y point p
PAIR[c]         [1:0]   RW          sY, Y subset of slot c
PAIR[c]         [3:2]   RW          sX, X subset of slot c
PAIR[c]         [4]     RW          valid
==============  ======  ==========  ===========================================================


5 AHB-Lite behaviour
====================

5.1 Transfers
-------------

The slave takes an address phase when ``hsel``, ``hready`` and ``htrans[1]``
are high (NONSEQ or SEQ). IDLE and BUSY transfers get OKAY with no wait state
and change nothing. With no data phase of its own in progress, the slave
drives ``hreadyout`` 1, ``hresp`` 0 and ``hrdata`` 0. Every response, the read data's selection and every wait
state are decided from the registered address phase (``haddr``, ``hsize``,
``hwrite``) and the slave's state, never from ``hwdata``.

A transfer is illegal when ``hsize`` is not 2 (word), when ``haddr[1:0]`` is
not 0 or when the offset is unmapped. A write to APPLY is refused when BUSY
is 1 in the cycle of its address phase. A write to APPLY that completes in
that same cycle counts as BUSY.

5.2 Responses
-------------

The responses are listed below. A data phase with no wait state takes one
cycle, and a write takes effect on the edge that ends its data phase.

===================================================  =====================================================
Transfer                                             Response
===================================================  =====================================================
Legal read                                           OKAY with no wait, ``hrdata`` from the register in the data-phase cycle
Legal write to CTRL, ALPHA_X, ALPHA_Y or PAIR        OKAY with no wait, register written
Same, while a snapshot is pending (section 6)        wait states until the snapshot is taken, then OKAY and written
Write to APPLY, BUSY = 0                             OKAY with no wait, BUSY reads 1 from the next cycle
Write to APPLY, BUSY = 1                             ERROR, nothing changes
Write to STATUS                                      OKAY with no wait, bit 1 = 1 clears FRAME_ERR, bit 0 ignored
Write to ID, revision A                              OKAY with no wait, nothing changes
Write to ID, revision B                              ERROR, nothing changes
Illegal transfer                                     ERROR, nothing changes
===================================================  =====================================================

The ERROR response takes two cycles. In the first ``hreadyout`` is 0 and
``hresp`` 1, in the second both are 1. As AHB-Lite allows, the master may
change the next address phase to IDLE during the first cycle. A wait state
has ``hreadyout`` 0 and ``hresp`` 0. ``hrdata`` is 0 except in the data phase
of a legal read.


6 Format change
===============

6.1 Sequence
------------

A format is loaded and applied in the steps below.

1. Write CTRL, ALPHA_X, ALPHA_Y and PAIR as needed. Unwritten registers keep
   their values.
2. Write APPLY. BUSY reads 1 from the next cycle.
3. The core domain takes a snapshot of all 363 format bits. Until the snapshot
   is taken, writes to CTRL, ALPHA_X, ALPHA_Y and PAIR wait with
   ``hreadyout`` low (the snapshot wait). Reads and writes to STATUS and ID do
   not wait.
4. The snapshot is broadcast to every tile, followed by the apply token. The
   eight tiles switch format on the same input cycle.
5. BUSY falls once the token has left every tile's last stage.

Writes after the snapshot go into the format registers and take effect at the
next APPLY. The planned timing is listed below.

==========================================  ==================================================
Interval                                    Planned length
==========================================  ==================================================
Snapshot wait, for a format write right     3 to 5 ``clk_fab`` wait states (two synchronisers
behind the APPLY write                      and the snapshot edge)
Broadcast                                   41 words, the token, 9 cycles to leave T7:
                                            about 52 ``clk_core`` cycles
BUSY from the APPLY write                   about 60 ns, 25 ``clk_fab`` cycles
==========================================  ==================================================

6.2 Switch point
----------------

The tiles change format on one input cycle m of the symbol bus. Symbols of
input cycles up to m are demapped under the old format and symbols from m + 1
on under the new one, in every lane. The cycle m lies between the APPLY write
and BUSY falling, and it cannot be told in advance, since the request crosses
between clocks. Every symbol that enters after BUSY reads 0 is demapped under
the new format. LLRs of a frame that spans the switch carry both formats.


7 Frames and LLR output
=======================

7.1 Frame rules
---------------

Frames are counted on the input symbol bus, as listed below.

1. Only a valid cycle (``sym_vld`` high) with ``sym_sof`` high starts a frame.
   ``sym_sof`` in a cycle with ``sym_vld`` low is ignored.
2. A frame is 64 valid cycles (512 symbols). Cycles with ``sym_vld`` low
   inside a frame do not count.
3. Valid cycles outside a frame are not stored and do not set FRAME_ERR.
4. A valid cycle with ``sym_sof`` inside a frame discards the partial frame,
   starts a new frame with that cycle and sets FRAME_ERR.

Word t of a frame holds the 56 LLRs of its valid cycle t. LLR n is LLR n mod 7
of lane n / 7 (integer division), and LLR k of a lane belongs to label bit k.

7.2 Read order
--------------

The read of a frame takes 64 consecutive cycles with ``llr_vld`` high. At
read cycle r (0 to 63), slice k of ``llr_out`` carries the LLRs of frame word
(r + 11k) mod 64. ``llr_sof`` is high at r = 0 only. The slices are listed
below.

=====  ==========  ==================  ======================
Slice  LLRs        ``llr_out`` bits    Frame word at cycle r
=====  ==========  ==================  ======================
0      0 to 9      [59:0]              r
1      10 to 19    [119:60]            (r + 11) mod 64
2      20 to 28    [173:120]           (r + 22) mod 64
3      29 to 37    [227:174]           (r + 33) mod 64
4      38 to 46    [281:228]           (r + 44) mod 64
5      47 to 55    [335:282]           (r + 55) mod 64
=====  ==========  ==================  ======================

As an example, the frame words behind each slice at four read cycles are
listed below.

========  =======  =======  =======  =======  =======  =======
Cycle r   Slice 0  Slice 1  Slice 2  Slice 3  Slice 4  Slice 5
========  =======  =======  =======  =======  =======  =======
0         0        11       22       33       44       55
9         9        20       31       42       53       0
53        53       0        11       22       33       44
63        63       10       21       32       43       54
========  =======  =======  =======  =======  =======  =======

So at r = 9, ``llr_out[5:0]`` is LLR 0 of word 9 (lane 0, label bit 0), and
``llr_out[287:282]`` is LLR 47 of word 0 (lane 6, label bit 5).
``llr_out[125:120]`` at r = 0 is LLR 20 of word 22 (lane 2, label bit 6).

7.3 Timing
----------

``llr_sof`` of a frame rises a fixed number of ``clk_core`` cycles after the
input cycle of the frame's last valid symbol, the same for every frame. The
planned figure is 16 cycles, counted stage by stage in the Rigaudon-SDM
specification, section 4.2. Frames sent back to back are read back to back,
with ``llr_vld`` high throughout and ``llr_sof`` marking each frame's r = 0.
With ``llr_vld`` low, ``llr_out`` holds. It is undefined from reset until the
first read.

7.4 FRAME_ERR
-------------

FRAME_ERR is set by each frame restart of rule 4 and stays set until cleared
by writing 1 to STATUS bit 1. A restart sets FRAME_ERR in ``clk_core`` on the
12th ``clk_core`` edge after the edge that samples its ``sym_sof``. It is
kept in ``clk_core`` and read through a synchroniser, so reads see it with a
delay.

* After the input cycle of the ``sym_sof`` that restarts a frame, STATUS reads
  FRAME_ERR = 1 within 8 ``clk_fab`` cycles (planned).
* After the write that clears it, STATUS reads FRAME_ERR = 0 within 6
  ``clk_fab`` cycles (planned), unless a new restart has set it again. Reads in
  between may return 1.


8 Reset
=======

8.1 Pin and length
------------------

``rst_n`` is the only reset pin. It is asynchronous and active low, and it
must be held low for at least 40 ns with both clocks running. At the
clocks' periods that is 16 ``clk_fab`` cycles of 2.5 ns, and 43.2
``clk_core`` cycles at 925.926 ps or 48 at 833.333 ps. Within that time every clock gate, pipeline
and handshake is cleared. A shorter pulse has no defined effect.

8.2 During reset
----------------

Both domains enter reset together. The outputs behave as listed below.

========================================  ===============================================================
Output                                    In reset
========================================  ===============================================================
``dec_vld``, ``llr_vld``, ``llr_sof``     driven to 0 by the fourth ``clk_core`` edge after ``rst_n`` falls
``dec_out``, ``llr_out``                  hold; undefined after reset until the first result
``hreadyout``, ``hresp``, ``hrdata``      driven to 1, 0 and 0 by the first ``clk_fab`` edge after ``rst_n`` falls
``tx_out``                                ``tx_in`` two cycles later, as always
``scan_out``                              chain data
========================================  ===============================================================

No port accepts a transfer while the logic behind it is in reset.
``sym_vld`` is ignored, ``hreadyout`` stays high and AHB-Lite transfers are
ignored. A transfer cut by reset is lost. Every register of the register map
returns to 0, BUSY and FRAME_ERR included, and any frame, read or broadcast in
progress is dropped. The SRAM contents are kept but never read before they are
written again.

8.3 Release
-----------

Each domain leaves reset on its own clock, as listed below, counting rising
edges after ``rst_n`` rises. The synchroniser may add one edge.

==============  ===================================================================
Domain          First transfer taken
==============  ===================================================================
``clk_fab``     the AHB-Lite address phase sampled on the third edge
``clk_core``    the symbol sampled on the sixth edge (two synchroniser edges and
                three distribution stages)
==============  ===================================================================

Either domain may run while the other is still in reset. With ``clk_fab`` out
and ``clk_core`` still in reset, BUSY reads 1, APPLY gets ERROR, and format
writes are taken without waiting. With ``clk_core`` out and ``clk_fab`` still in
reset, symbols are demapped under the reset format (no valid slot, label 0,
LLRs 0) and frames are stored and read. A frame restart in that time sets
FRAME_ERR in ``clk_core``, and STATUS shows it once ``clk_fab`` is out.

In ``test_mode`` the synchronisers are bypassed and ``rst_n`` acts on both
domains directly.


9 Modes and scan at the ports
=============================

The port settings of the two modes are listed below.

==========  ===========  =============  =======================================
Mode        ``scan_en``  ``test_mode``  Clocks
==========  ===========  =============  =======================================
func        0            0              ``clk_core`` 925.926 ps, ``clk_fab`` 2,500 ps
shift       1            1              both 10 ns
==========  ===========  =============  =======================================

In shift mode every flop in the scan chains shifts. The flops that the
chains hold are given in the Rigaudon-SDM specification, section 5. Chain j
runs from ``scan_in[j]`` to ``scan_out[j]``, holds at most 1,000 flops of one
clock domain, and may invert. The clock gates are open while ``scan_en``
is 1.


10 Meeting requests
===================

The cases below are those where two requests can meet on one address or
resource. Each has its outcome, or states that the order is free.

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Format write (CTRL, ALPHA_X, ALPHA_Y, PAIR) during the snapshot wait
     - Waits with ``hreadyout`` low until the snapshot is taken, then is
       written. It is not part of the format being applied, and is part of the
       next one.
   * - Format write while BUSY, after the snapshot
     - Written with no wait state. It takes effect at the next APPLY.
   * - Write to APPLY while BUSY
     - Two-cycle ERROR. Nothing changes, and the apply in progress completes.
   * - Write to APPLY right behind another write to APPLY
     - The second address phase falls in the first write's data phase, which
       counts as BUSY, so the second gets ERROR.
   * - Write to APPLY in the cycle BUSY falls
     - Decided by BUSY in the cycle of the address phase. A master that has
       read BUSY = 0 is never refused, because BUSY rises only on its own
       APPLY write.
   * - Write to APPLY while ``clk_core`` is still in reset
     - ERROR, since BUSY reads 1.
   * - Read of STATUS while BUSY falls
     - Returns BUSY as it stands in the data-phase cycle, either 1 or 0; the
       order is free. After a read of 0, BUSY reads 0 until the next APPLY
       write.
   * - Read of STATUS right after a write to APPLY
     - BUSY = 1.
   * - Read of a format register during the snapshot wait
     - No wait; returns the register's value.
   * - Write to ID during the snapshot wait, while BUSY, or right behind
       an ERROR
     - Answered as section 5.2 gives for the revision, with no wait state.
       The apply in progress and any waiting format write are not
       disturbed.
   * - W1C of FRAME_ERR whose clear reaches ``clk_core`` in the cycle a new
       frame error is set
     - The set wins. FRAME_ERR stays 1.
   * - W1C of FRAME_ERR while a frame error is on its way to ``clk_fab``
     - An error set in ``clk_core`` before the clear arrives there (2 to 4
       ``clk_core`` cycles after the write) is cleared with it, even if no read
       had shown it; one set in the same cycle or later stays. The error is
       set on the 12th ``clk_core`` edge after the edge that samples the
       restarting ``sym_sof`` (section 7.4). The order is free within that
       window.
   * - Read of STATUS right after a W1C of FRAME_ERR
     - May return 1 for up to 6 ``clk_fab`` cycles (planned), then 0.
   * - ``sym_sof`` on the last valid cycle (63) of a frame
     - It lies inside the frame. The 63 words are discarded, a new frame starts
       with that cycle, and FRAME_ERR is set.
   * - ``sym_sof`` on the first valid cycle after a frame completes
     - A new frame starts. No error.
   * - ``sym_sof`` on consecutive valid cycles
     - Each after the first restarts the frame and sets FRAME_ERR.
   * - ``sym_sof`` with ``sym_vld`` low
     - Ignored. It starts no frame and sets no error.
   * - Valid cycles before the first ``sym_sof``, or after a completed frame
     - Not stored. No error.
   * - A frame completes while the previous frame is being read
     - At the earliest in the last cycle of that read, since a frame takes 64
       valid cycles. The reads then follow back to back, ``llr_vld`` stays
       high and ``llr_sof`` marks each frame's r = 0.
   * - Frame restart while the previous frame is being read
     - The new frame is written into the half of the discarded frame. The read
       in progress is not disturbed.
   * - SRAM row written and read in one cycle
     - Cannot happen. The read of a frame starts one cycle after its last
       write, and the frame after next reaches the same half at the earliest
       65 cycles after that write (Rigaudon-SDM specification, section 4.3).
   * - APPLY while a frame is being written
     - The frame's symbols before the switch cycle use the old format and the
       rest the new one. The buffer does not separate them.
   * - Tile port: ``cfg_we`` within 8 cycles of ``cfg_apply``
     - Not allowed (section 2.4). The top's broadcaster never does it.
   * - Tile port: ``cfg_apply`` with ``sym_vld`` low
     - The token is taken and the format switches for the next symbol.
   * - Reset during an AHB-Lite transfer, a wait state or an ERROR
     - The transfer is lost. ``hreadyout`` is 1 from the next ``clk_fab`` edge.
   * - Reset during the snapshot wait or a broadcast
     - Both sides drop the apply. Every register, the tiles' formats included,
       returns to 0, and BUSY reads 0 once both domains are out of reset.
   * - Reset during a frame or a frame read
     - The frame and the read are dropped. ``llr_vld`` falls.
   * - AHB-Lite access in the first cycle after ``clk_fab`` leaves reset
     - Served as in any other cycle.
   * - Symbol in the first cycle after ``clk_core`` leaves reset
     - Taken and demapped under the reset format.
