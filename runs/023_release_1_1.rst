.. ---------------------------------------------------------------------------
.. 023_release_1_1.rst : release 1.1, release 1.0 and ECO 1 from a clean clone
.. ---------------------------------------------------------------------------

==============================================================
Run 023: release 1.1, release 1.0 and ECO 1 from a clean clone
==============================================================

Release run R4 is release 1.1. It ran ``make release`` in a clean clone of
commit ``06f67f5`` beside the locked limits, with ``build/`` an empty
folder, on four threads a tool. It took 7,494 s (2 h 5 min) and ended with
exit 0.

1 Verdicts
==========

The table gives the verdict of each whole sign-off run under ``--release``.
``record`` compared every configuration's figures with ``runs/signoff.csv``
and passed.

==================  =====================  ===========================================
Configuration       Verdict                Excerpt
==================  =====================  ===========================================
``sdm_tile``        SIGNOFF PASS, 28       ``excerpts/sdm_tile_signoff_release4.txt``
``sdm_top``         SIGNOFF PASS, 30       ``excerpts/sdm_top_signoff_release4.txt``
``sdm_tile_eco1``   SIGNOFF PASS, 30       ``excerpts/sdm_tile_eco1_signoff_release4.txt``
``sdm_top_eco1``    SIGNOFF PASS, 31       ``excerpts/sdm_top_eco1_signoff_release4.txt``
==================  =====================  ===========================================

The ECO tile's run includes ``frozen`` (21 cells added, 0 moved, 63 nets
rerouted), ``goals`` and ``faults``; the ECO top's includes ``frozen`` (no
change), ``goals`` and ``levels`` on the ECO tile's run of the same release
run.

2 Own checks
============

The project's checks passed on both pairs in the same run.

1. Bit-slice placement: 1,728 of 1,728 registers within 2 um, largest
   displacement 0.000 um, on both tiles.
2. Scan flush: the tile's 4 chains and the top's 8, on both pairs.
3. Four-state reset check on release 1.0's and ECO 1's RTL.
4. Cells and SLVT share: tile 2.12%, top 3.97%, on both pairs.
5. Flat timing of the whole block, both modes, SS and FF, on the flow's and
   sign-off's parasitics (``excerpts/flat_timing_eco1_release4.txt``):
   worst flat setup 35.83 ps at SS and hold 4.18 ps at FF on sign-off's
   parasitics, for release 1.0 and ECO 1 alike. The two pairs differ by at
   most 0.07 ps on any row, in shift-mode setup and FF setup.
6. Clock report (``excerpts/clock_report_eco1_release4.txt``): boundary
   registers within 23.61, 19.43 and 17.12 ps of their tile's mean at SS,
   TT and FF, flat on sign-off's parasitics, for both pairs, against the
   bound of 30 ps.
7. The ECO top's GDS against release 1.0's: only ``sdm_tile`` differs, and
   the two library cells new to the GDS are placed only inside it.
8. Hand-off: both folders built. Each folder's 12 SDCs equal the source
   constraints within 0.0020 ps, and the wrong views were refused
   (``excerpts/handoff_check_eco1_release4.txt``).

3 Rebuilt files
===============

Release 1.0's GDS files keep their SHA-256 (tile ``f05e82e7...``, top
``4808911c...``, as in run record 021). ECO 1's GDS files are
``1f394545...`` (tile) and ``28a5de8e...`` (top), equal to those of the
working build that ECO sign-off runs 1 read. The ECO tile's DEF, netlist,
synthesized netlist and SS Liberty and the ECO top's SS Liberty are equal
to the working build's byte for byte, as are release 1.0's tile netlist,
DEF and Liberty and top DEF.

The two hand-off folders hold 36 files each. They differ in the tile's GDS,
netlist, SPEF and Liberty views, the top's GDS and Liberty views, the SDCs
and the check report. The tile's LEF and chain record and the top's
netlist, SPEF, LEF and chain record are equal.

4 DRC windows of the ECO tile
=============================

Five seeded draws of ``drc`` on the ECO tile (``--seed 1`` to ``5``, each
with its own ``--out``), with sign-off run 1's draw, checked 58 of the
tile's 66 windows (``scripts/drc_windows.py``). The default draw left out
windows (1, 0) and (9, 0), which hold the new cells of LLRs 0 to 3; the
seeded draws checked both, so every new cell lies in a checked window. No
draw found a marker beyond the 10 rules that stock blocks break. The
unchecked windows are (0, 0), (0, 1), (0, 2), (0, 5), (9, 2), (10, 1),
(10, 2) and (10, 5), on the west and east edges and away from the edit.

5 CI
====

``.ci/run`` passed in a clean clone of commit ``8963234`` with an empty
HOME in 720 s, while release run R4 went on beside it. It runs
the function checks of all four configurations; ``lock`` is N/A there,
since no locked limits lie beside that clone. It passed again at commit
``57f55bb``, whose later changes are documents, in 815 s (13 min 35 s).

6 Failed or unchecked
=====================

Nothing failed in the run. DRC windows outside the draws stay unchecked
(section 4, and the README's open item 4 for the top).
