# Rigaudon-SDM

Rigaudon-SDM is the 4D soft demapper of a 400G coherent DSP, hardened on
ASAP7 at 1.08 GHz. In every `clk_core` cycle it takes eight dual-polarization
symbols from the equalizer and gives, for each, a 7-bit hard decision to
carrier recovery and seven 6-bit LLRs to the FEC decoder, through a
ping-pong LLR buffer of six SRAMs read in the decoder's interleaved order.
It is built in two levels: `sdm_tile`, one lane, hardened once and placed
eight times, and `sdm_top`, which holds the tiles, the feeders, the LLR
buffer, the AHB-Lite format registers and two flop stages of a 448-bit
pass-through bus.

<img src="doc/images/sdm_top_final.png" width="480" alt="Routed sdm_top: eight tiles, the LLR slot with six SRAMs, bands and channels">

## Status

Both levels are signed off, and the release bars are met. From a clean clone
of commit `3e4140f` beside the locked limits, `make release` rebuilt every
result from the committed files and both whole sign-off runs ended in
SIGNOFF PASS under `--release`: the tile with 28 checks, the top with 30,
`lock` included (release run 2, run record 017). Release run 1, from a clone
of commit `9f313dc`, took 68 minutes and gave the same figures. Every rebuilt
netlist, DEF, SPEF and timing view equals the working build's byte for byte,
and the GDS geometry is identical. The layouts are those of tile layout run
010 (commit `a09d30e`) and top layout run 015 (commit `20a303e`), which whole
sign-off runs 2 and 3 of each level also passed.

The project's own checks pass: cells and SLVT share, floorplan and scan
targets, channels, pass-through, bit-slice placement, scan flush at both
levels, four-state reset check, and flat timing of the whole block. Each was
seen to fail once on a bad input (Rigaudon-SDM verification, section 5).

RTL is frozen at commit `a09d30e`: the tile's final cell area is
3,141.5 um², which at 58% utilization gives a core of 104.004 x 52.380 um
and a die of 106.92 x 53.46 um.

The table below gives each target of the requirements against what was
measured, with the run that measured it. Timing is at SS, 0.63 V, 100 C
for setup and at FF for hold, with 5% derates, from sign-off on extracted
parasitics, unless the run named is the flat timing.

| Target | Limit | `sdm_tile` | `sdm_top` | Run |
|---|---|---|---|---|
| Clock `clk_core` | 925.926 ps | setup +36.0 ps, hold +6.9 ps | setup +119.9 ps, hold +4.2 ps | sign-off tile 2, top 2 |
| Whole block, flat | same | setup +36.0 ps, hold +4.2 ps, both modes, on sign-off's parasitics | | run 016, `make flat-timing` |
| Uncertainty | 28 ps setup, 8 ps hold | in the SDC, sdc check pass | in the SDC, sdc check pass | sign-off tile 2, top 2 |
| Port budgets | `sym_*` 420, `dec_*` 460, `llr_*` 370, `tx_*` 500, `h*` 1,250 ps | derived tile budgets met | met (slack and clocks checks pass) | sign-off top 2 |
| Decision latency | at most 14 cycles | 8 cycles in the tile | 12 cycles | top bench, workload |
| Throughput | 8 symbols, 56 LLRs a cycle | 1 and 7 | 8.0 and 56.0 | benches, workload |
| SLVT share | at most 28% of cells | 2.1% | 4.0% | `scripts/check_cells.py` |
| Tile utilization, outline | 58%, 2:1, M1 to M6 | 58.08%, 106.92 x 53.46 um | | sign-off tile 2 |
| Top outline | 2:1 wide N/S, M1 to M7, channels at most 12 um | | 395.28 x 197.64 um, channels 10.26 and 10.58 um | `make sdm_top-check-channels`, top run 015 |
| Static IR drop | 3% per rail (0.6% tile, 2.4% top) | 0.157% | 1.07% | sign-off tile 2, top 2 |
| Bit-slice registers within 2 um after routing | at least 95% | 1,728 of 1,728 | | `make sdm_tile-check-bitslice`, tile run 010 |
| Cells | estimates 27,000 and 14,000 | 20,641 placed | 17,280 placed | `scripts/check_cells.py` |
| Whole sign-off | SIGNOFF PASS | PASS | PASS | sign-off tile 2, top 2 |
| Release bars | SIGNOFF PASS with `--release` | PASS, 28 checks | PASS, 30 checks | release run 2 (run 017) |

Sign-off runs 2 and 3 and release runs 1 and 2 gave the same figures to the
last digit. The SRAM has a typical-only timing view, so every figure of a path through
it is an estimate, derated 10%. The IR drop of each level is fed at its own
supply pins (the tile's M6 pins, the top's M7 straps), as the chip's grid
above feeds them; the two shares add to 1.23%.

## Sizing

The first synthesis of `sdm_tile` (at SS, registers kept) gave
16,198, 17,517, 18,065 and 18,961 cells at `METRIC_W` 9, 10, 11 and 12
(commit `11d4b93` records the count). `METRIC_W` was set to 12, the width
nearest the plan's estimate of 27,000 cells; the tile is still 30% short of
it, since the estimate lies above what the function needs. The routed tile
has 20,641 cells (76% of 27,000). The top's own logic synthesizes to 8,274
cells (59% of the estimate of 14,000) and is placed and routed at 17,280
(123%), of which 6,118 are repair buffers on the long wires of a
395 um die, 1,865 hold cells and 476 clock-tree cells (run record 015). No
unit was cut or padded to move a count.

## Build and test

The build folder `build/` is made by the flow; on a workstation it is best a
link to a fast local disk. One command rebuilds every result from the
committed files: `make signoff` (both levels to GDS and views, each level's
whole sign-off run, and the project's own checks), or `make release` for the
same with sign-off's release bars. Each stage is redone only when the content
of its inputs changes. A release run starts from an empty `build/`.

`make handoff` builds every view of both levels into `build/handoff/`: GDS,
abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, plain SDC for each
mode and corner with the port budgets as numbers, the bit-slice placement
files and a manifest. It times every SDC against the source constraints and
fails on any difference (Rigaudon-SDM integration notes, sections 1 to 3).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the four-state reset check, the cell
check on its cases, the function checks of both levels (`signoff run ...
--only lock,design,bench,coverage,mutants`), the tile's flow through global
placement with the equivalence proof of that netlist and the floorplan and
scan checks, and the early constraint checks of both levels.

The project needs these installed tools: `signoff` (the sign-off command),
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD (`openroad`, `sta`), KLayout, Python
3, GNU make, `jq` and the ASAP7 kit of `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | benches of both levels, their reference package, scan flush benches, simulation models |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | vector files written by the model, DEF cases of the cell and SLVT check |
| `tests/run_checks.sh` | runner of the cell and SLVT check on its cases |
| `tests/run_handoff_check.sh` | the hand-off SDC check on the right view and on wrong ones |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages of each level (one Tcl script a stage) and their make rules |
| `tools/` | the synthesis, router, simulator and equivalence tools' own scripts and settings |
| `scripts/` | the project's own checks, the budget derivation and the hand-off SDC writer |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/specification.rst` | the specification: function, pipeline, floorplan, clocking, timing targets and port budgets, verification, review table |
| `doc/interface.rst` | the interface: ports and pin order of both levels, registers, AHB-Lite behaviour, format change, frames, reset, modes, meeting requests |
| `doc/` | design review record, budgets, floorplans, timing, integration notes, verification |
| `runs/` | table and records of the runs, sign-off excerpts |

## Open items

1. The tile's 20,641 placed cells are 76% of the plan's estimate of 27,000,
   with `METRIC_W` at 12, the widest accepted; the top's own 17,280 are 123%
   of 14,000. No unit was cut or padded; the estimates are not limits.
2. The top's input ports keep about 1,470 hold cells. They come from the
   specification's port budgets, counted from the mean clock arrival with
   opposite derates on the two clock paths (run record 015, section 2).
3. Mutants: the top's draw catches 28 of 30 (93%) and 20 of 20 in control
   logic. Survivors 8 and 17, and mutants 5 and 29 that sign-off set aside,
   have no port-level test; the reasoning for each is in Rigaudon-SDM
   verification, section 2.4. No tool proved them equivalent.
4. DRC: sign-off checks a drawn fifth of the top's 800 windows of 10 um and
   36 of the tile's 66. Five further draws at the top and seven at the tile
   (`--seed`) found no marker beyond the stock rules, and raised the checked
   windows to 393 of 800 at the top and 59 of 66 at the tile (run record
   017, section 3). The other windows were not checked; 261 of the top's 407
   lie wholly inside a tile, and the tile's 7 lie on its west and east edges.
5. The tile's port budgets assume that the top's channel registers are
   clocked within 30 ps of each tile's mean register arrival. Flat at SS,
   the largest offset is 36.65 ps (a capturing register of `u_tile6`), and
   two more lie beyond 30 ps, all early. The boundary paths pass flat with
   at least 479.67 ps of setup and 85.17 ps of hold at SS (Rigaudon-SDM
   timing across the levels, section 3.3).
