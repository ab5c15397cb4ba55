.. ---------------------------------------------------------------------------
.. 012_top_cts.rst : SRAM clock gates, hold repair and skew of the top
.. ---------------------------------------------------------------------------

========================================
Run 012: clock tree, SRAM gates and hold
========================================

The tree builder gives macros a tree of their own, so the SRAMs' clock pins
are taken off their gates while the tree is built and joined again after it.
The gates (one per SRAM port, in ``sdm_llr_ram``) were first left where the
placer put them, as ``ICGx1``. After the tree the SRAMs were clocked 150 ps
after the registers' mean arrival, and hold repair stopped at its buffer
limit with the SRAM inputs still short:

.. code-block:: text

   ^ u_llr_buffer.u_llr_ram0.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     cap 25.22 fF, slew 308.06 ps, delay 149.13 ps
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 3809 buffers, because 3810 were left of its limit.

The SRAM's clock pin takes 25 fF, on which ``ICGx1`` is slow. Each SRAM gate
is now swapped to ``ICGx4`` (same function and pins) and fixed on the row of
the SRAM's clock pins, west of the pins' keep-out, so its output wire is a few
microns long.

Most of the remaining hold work is at input ports. Port budgets count from
the mean clock arrival, taken at a register's clock pin with the early
derate, against the capture register's clock with the late one; with some
400 ps of insertion the 5% derates alone leave about 40 ps, and the input
registers needed up to 80 ps of delay. The platform bars every ``*xp*``
cell, the delay cells among them; hold repair now frees ``HB3xp67`` and
``HB4xp67`` for itself alone, with its cap raised to 50% of the cells.

The tree was first built with the regions of run 011 in force, which put the
lanes' gated registers far from their gates: the registers' arrivals spread
over 149 ps. With the regions taken away after global placement the same
tree builder gave 30 to 50 ps.

===============================  ============  ============  ============
Figure at SS                     ICGx1         ICGx4         Run 013
===============================  ============  ============  ============
SRAM pins after register mean    +150 ps       +68 ps        +36.7 ps
Register spread                  33.0 ps       30.5 ps       54.9 ps
Worst hold, tree stage           -84.0 ps      -70.4 ps      +7.2 ps
Hold cells added, tree stage     3,830         3,863         3,418
===============================  ============  ============  ============

The first two columns are estimates on placement wires after the tree stage;
run 013's column is on extracted wires at the final stage, except the hold
figures, which are the tree stage's. The port registers of run 013 lie within
27.7 ps (``clk_core``) and 7.6 ps (``clk_fab``) of their clock's register
mean, on extracted wires. The global route and routed stages of run 013
added 3,330 hold cells more, 6,860 in all.

Not done: moving the SRAM gates to an earlier branch of the tree, which
would save most of the 748 hold cells on the SRAM inputs; and ordering the
scan chains by clock leaf, which would save some of the 1,401 on scan
inputs.
