.. ---------------------------------------------------------------------------
.. 037_ir_ss.rst : static IR drop of release 1.4 at SS, and the four-state verdict
.. ---------------------------------------------------------------------------

==================================================================
Run 037: static IR drop at SS (release 1.4) and four-state verdict
==================================================================

Requirement 4 gives every target at SS, 0.63 V, 100 C, the static IR drop
among them. Sign-off's ``ir`` check runs at its power corner, which is the
typical one (TT, 0.70 V) unless a configuration sets another; no
configuration of the project did, so every IR figure up to this run was
taken at TT. This record measures the drop of release 1.4's two levels,
``sdm_tile_sg12`` and ``sdm_top_sg12_r2``, at SS. The power goals stay at
TT. Section 4 records the four-state reset check under its repaired
verdict.

All runs are in the working build of 2026-12-25 on a new machine with
``build/`` empty at the start. ``make sdm_top_sg12_r2-layout`` rebuilt both
levels at four threads: tile GDS SHA-256 ``ac2c9003...`` and top
``1cad9c3d...``, equal to release 1.4's (release run R8).

1 Configurations
================

1. ``signoff/sdm_tile_sg12_ir_ss.toml`` includes ``sdm_tile_sg12.toml`` and
   sets ``power.corner = "SS"``.
2. ``signoff/sdm_top_sg12_r2_ir_ss.toml`` has ``sdm_top_sg12_r2``'s limits,
   settings, files, tile views and workload, with ``power.corner = "SS"``.
   It leaves out the fault and drop-in entries, whose checks an
   ``--only power,ir`` run does not make.
3. Both run with ``--only power,ir`` into their own folders
   (``build/signoff/sdm_tile_sg12_ir_ss``,
   ``build/signoff/sdm_top_sg12_r2_ir_ss``). Each is therefore SIGNOFF
   PARTIAL, not a sign-off. A failed item ends the run in SIGNOFF FAIL and
   fails ``make ir-ss``.

2 The tile's power at the top
=============================

Sign-off adds each tile's power to the top from the tile's own run. In
release run R10 it did so from the tile's whole sign-off, and its power
note named only the SRAM as counted by Liberty. The first top runs here
read the tile's partial (``--only power,ir``) runs, and sign-off counted
each tile at its Liberty view alone; its note named ``sdm_tile`` beside
the SRAM:

==========================================  ==========  ==========  ==========
Top run, tile report partial                Power       VDD drop    Worst at
==========================================  ==========  ==========  ==========
TT, ``sdm_top_sg12_r2.toml``                72.01 mW    1.1321%     ``u_llr_ram0``
SS, first SS configuration                  68.69 mW    1.3971%     ``u_llr_ram0``
==========================================  ==========  ==========  ==========

Both lack the eight tiles' 128 mW (sign-off's release 1.4 power is
200.38 mW). ``scripts/ir/tile_power.py`` now reads the tile's SS run and
writes its power as ``[power] macro_mw.sdm_tile`` into
``build/ir_ss/sdm_tile_power_ss.toml``, which the top's SS configuration
includes. It refuses a run whose power check did not pass, a power taken
at another corner, a missing or non-positive figure and an unreadable file
(``tests/run_tile_power_check.sh``: seven cases, in ``make
test-checks``).

Cross-check of that route at TT, with a configuration made in
``build/ir_ss/check_tt`` (not committed) from the SS one with the corner
and the tile's TT run (16.045496 mW): 200.377 mW and a VDD drop of
1.1886% (8.32 mV at ``u_tile0``). Sign-off's own route gave release 1.4
200.377 mW (``runs/signoff.csv``) and 1.189%, so the two routes agree.

3 Results at SS
===============

``make ir-ss SIGNOFF_JOBS="-j 8"`` at commit ``a4ffc1d``, exit 0 (excerpt
``excerpts/ir_ss_release_1_4.txt``). The typical figures beside them come
from the same build: the tile's ``--only power,ir`` run of
``sdm_tile_sg12.toml`` and the top's cross-check of section 2.

=====================  ==========  ==========================  ==========================  =======
Level, net             Limit       SS, 0.63 V                  TT, 0.70 V                  Worst at SS
=====================  ==========  ==========================  ==========================  =======
tile ``VDD``           0.6%        0.17079%, 1.08 mV           0.16614%, 1.16 mV           cell
tile ``VSS``           0.6%        0.17127%, 1.08 mV           0.16743%, 1.17 mV           cell
top ``VDD``            2.4%        1.3971%, 8.80 mV            1.1886%, 8.32 mV            SRAM
top ``VSS``            2.4%        1.1406%, 7.19 mV            1.0607%, 7.42 mV            SRAM
=====================  ==========  ==========================  ==========================  =======

1. Power at SS: tile 13.582 mW (TT 16.045 mW), top 177.35 mW with eight
   tiles at 13.582 mW and each SRAM at its Liberty power and 3 mW.
2. The drop grows at SS although the power falls, since the limit is a
   share of a lower supply and the SRAMs' fixed 3 mW draws more current at
   0.63 V. The top's worst point moves from ``u_tile0`` at TT to the SRAM
   ``u_llr_ram0`` at SS (8.80 mV against 8.32 mV).
3. Both levels pass at SS: the tile at 0.171% of 0.6% and the top at
   1.397% of 2.4%. The two worst figures add to 1.568% of the 3% per rail
   (9.88 mV of 18.9 mV), a bound from above, since the top's worst point is
   an SRAM, not a tile's pins.
4. ``make ir-ss`` is now the last step of ``make signoff-1.4``.

4 Four-state reset check
========================

The verdict ``tb/xcheck_verdict.sh`` and the rule in ``tb/bench.mk`` are
the locked copies (``signoff lock``: LOCK PASS, 24 files). The verdict of
commit ``0b4b9ca`` passed any run that reached its end with a count of 0,
including one that ended in BENCH FAIL; the new one passes only a run that
ends in BENCH PASS with a count of 0.

1. The four targets on 2026-12-25: ``make xcheck`` and ``make
   eco1-xcheck`` (0.925926 ns, 18,878 ``clk_core`` edges), ``make
   sg12-xcheck`` and ``make eco2-xcheck`` (0.833333 ns, 20,410 edges). Each
   ends in BENCH PASS with 0 cycles of an unknown control output.
2. ``tests/run_xcheck_verdict_check.sh`` runs the verdict on five logs in
   ``tests/cases/xcheck``: the good one passes; BENCH FAIL with a count of
   0, a count of 3, no count and no end line each fail with their own
   line. Run against the verdict of ``0b4b9ca`` in a scratch folder, the
   runner failed on the good case's line and on the BENCH FAIL case, which
   that verdict passed.

5 Release run R11
=================

``make release-1.4 SIGNOFF_JOBS="-j 4"`` in a clean clone of ``a4ffc1d``
beside the locked limits, ``build/`` empty, from 15:49 UTC: exit 0 after
12,110 s (3 h 22 min), at lower priority beside CI for its first 44 min.

1. ``sdm_tile_sg12``: SIGNOFF PASS under ``--release``, 30 checks,
   ``record`` compared (16 figures); ``ir`` 0.16743% (1.17 mV) with power
   at TT. Excerpt ``excerpts/sdm_tile_sg12_signoff_release11_14.txt``.
2. ``sdm_top_sg12_r2``: SIGNOFF PASS under ``--release``, 32 checks,
   ``record`` compared (18 figures); 200.38 mW, 2,327.1 um², setup
   +54.153 ps, hold +5.065 ps; ``ir`` 1.1886% (8.32 mV at ``u_tile0``)
   with power at TT, each tile counted with its own run's 16.05 mW.
   Excerpt ``excerpts/sdm_top_sg12_r2_signoff_release11_14.txt``.
3. GDS SHA-256 unchanged: tile ``ac2c9003...``, top ``1cad9c3d...``.
4. Flat timing PASS (setup +27.16 ps at SS, hold +5.06 ps at FF), the
   clock report, the crosstalk analysis ``rel14`` as a report (agreement
   PASS on both levels; 4,444 held levels over their glitch margin at func
   SS and 4,612 at func FF, as in run record 033), and ``build/handoff_sg12_r2`` (37 files,
   manifest ``# mask set sdm_top_sg12_r2 (release 1.4), all layers``,
   commit ``a4ffc1d``; the wrong views refused).
5. ``make ir-ss``, the chain's last step: the same figures as section 3
   line for line (tile 0.17127%, top 1.3971%). Excerpt
   ``excerpts/ir_ss_release11_14.txt``.
