# Rigaudon-SDM

Rigaudon-SDM is the 4D soft demapper of a 400G coherent DSP, hardened on
ASAP7 at 1.08 GHz, with a 1.2 GHz speed grade (`sg12`) as a drop-in. In every `clk_core` cycle it takes eight dual-polarization
symbols from the equalizer and gives, for each, a 7-bit hard decision to
carrier recovery and seven 6-bit LLRs to the FEC decoder, through a
ping-pong LLR buffer of six SRAMs read in the decoder's interleaved order.
It is built in two levels: `sdm_tile`, one lane, hardened once and placed
eight times, and `sdm_top`, which holds the tiles, the feeders, the LLR
buffer, the AHB-Lite format registers and two flop stages of a 448-bit
pass-through bus.

<img src="doc/images/sdm_top_final.png" width="480" alt="Routed sdm_top: eight tiles, the LLR slot with six SRAMs, bands and channels">

## Release 1.5 (in progress): crosstalk analysis and the speed grade's tile and top for signal integrity

Sign-off judges no crosstalk, so the block now has its own crosstalk
analysis (`scripts/xtalk`, make rules `flow/xtalk.mk`; method in
Rigaudon-SDM timing across the levels, section 8; plan in the
specification, section 14). It is the project's own check, not sign-off's.
Release 1.5 pairs the new top `sdm_top_sg12_r3` with the new tile
`sdm_tile_sg12_r3`. It is not released: the tile is signed off (SIGNOFF
PASS), but the top's sign-off is OPEN on its power goal (202.08 mW against
at most 200.5 mW, the new tile's crosstalk edits costing 1.66 mW over eight
tiles), and neither new level passes the analysis (the top: delay bound
and glitch; the tile: glitch). Open items 20 to 26 give each miss with its
cause.

1. The analysis (`make xtalk-released`, or `make xtalk-NAME` for one of
   `tile_eco1`, `tile_sg12`, `rel11`, `rel13`, `rel14`; `tile_r3` and
   `rel15` for the new levels):
   - extraction of each routed level in `openroad` on sign-off's rules, and
     each net's total held against sign-off's parasitics within 0.1% or
     0.01 fF (`agree.py`);
   - for a top, a merged flat layout in which every tile instance carries
     its routed wiring, extracted as one, with its difference from the
     per-level extraction (`merge_def.py`, `level_diff.py`);
   - the delay bound: couplings at x2 for late and x0 for early arrivals,
     on clock and data paths alike, as the timer's maximum and minimum
     parasitics, with credit on the common clock path only; `func` and
     `shift`, SS and FF, setup and hold (`bound.tcl`);
   - refinement by quiet nets (case analysis; scan-only nets in `func`)
     and switching windows from the same timing (`refine.py`);
   - the glitch check of every net against its receivers' noise margin,
     derived from the kit's cells in ngspice (`glitch.py`, `margin.py`,
     `margins.tsv`);
   - a summary by level and net class (`summary.py`, `release_tables.py`).
   On released layouts it is a report that fails only when it cannot run
   or the agreement fails; on the new layouts it is a gate. Its refusing
   cases are in `make ci` (`make test-xtalk`: a planted coupling on a
   capture clock and one on a data path, a glitch over the margin, a total
   that disagrees with sign-off's, a missing or garbled parasitics line, a
   layout without merged tiles); `make test-xtalk-layouts` runs the same
   extraction cases on release 1.4's routed layouts.
2. Releases 1.1, 1.3 and 1.4 on the analysis (run record 033, working
   build): the agreement is exact on all five levels; every layout fails
   the bound after refinement and the glitch check. Figures, after
   refinement, worst of the modes:

   | Layout | Setup SS | Hold SS | Hold FF | Glitch, func SS (held levels over margin) |
   |---|---|---|---|---|
   | `sdm_tile_eco1` alone | -28.17 ps | +0.81 ps | -2.70 ps | 89 of 44,605 |
   | `sdm_tile_sg12` alone | -22.21 ps | +6.69 ps | -0.36 ps | 120 of 44,784 |
   | release 1.1, flat, merged | -28.38 ps | -30.06 ps | -11.23 ps | 5,684 |
   | release 1.3, flat, merged | -21.94 ps | -32.90 ps | -9.06 ps | 6,683 |
   | release 1.4, flat, merged | -21.02 ps | -62.92 ps | -15.56 ps | 4,444 |

   Setup misses lie inside the tiles; the tops' own misses are hold, from
   the clock (capture late at x2 against launch or reference early at x0
   on the unshared tree). Tables: `runs/excerpts/xtalk_released.txt`.
3. The tile first (review row DR-19): `sdm_tile_sg12` fails after
   refinement, so it is laid out anew as the drop-in `sdm_tile_sg12_r3`
   (`flow/sdm_tile_sg12_r3`, `flow/tile_r3.mk`,
   `signoff/sdm_tile_sg12_r3.toml`; run record 034): the released netlist
   and placement, and per-net edits from the bound (3x spacing on 242 clock
   nets, 131 drivers up a size, 807 LVT drivers to SLVT, 146 glitch drivers
   sized, 154 hold repeaters). Abstract equal to `sdm_tile_sg12`'s byte
   for byte; utilization 58.41%. The bound passes in both modes at both
   corners (func SS setup +11.51 ps, func FF hold +4.87 ps after
   refinement); the glitch check fails (96 held levels at func SS, worst
   ratio 1.253); power is 0.208 mW a tile over the released tile's.
   Sign-off: see the status below.
4. The new top `sdm_top_sg12_r3` (`flow/sdm_top_sg12_r3`, `flow/r3.mk`,
   `signoff/sdm_top_sg12_r3.toml`; run record 035): synthesis equal to
   release 1.4's, abstract equal to release 1.2's, crosstalk cures off.
   Six attempts; the level stands at attempt 6: clock spacing rules
   (leaves twice the minimum on M5 to M7, trunk four times on M7, four
   times on M6 and M7 on eleven named trunk spans in place of shields) and
   276 delay cells on 215 data pins that fail the hold bound, each bounded
   by its pin's late setup slack. Against the analysis (merged with
   `sdm_tile_sg12`): the top's hold misses fall from -62.92 ps to -8.78 ps
   at func SS (248 `tx_in` paths into stage A, whose setup room cannot
   carry a delay cell), two setup misses appear at func SS (-22.10 and
   -11.98 ps), and about 3,640 of the top's nets stay over their glitch
   margin. 12,433 cells, 200.41 mW on `sdm_tile_sg12`'s views, hold cells
   behind input ports 1,512 (target at most 1,344). With
   `sdm_tile_sg12_r3` in the merged layout the tiles' paths pass and the
   top's remain (setup -20.55 ps, hold -5.55 ps at func SS; 4,149 held
   levels over their glitch margin). Sign-off run 1 of attempt 6 (on
   `sdm_tile_sg12`'s views, no `--record`): 31 checks pass, `record` has
   no row; setup +47.002 ps, hold +5.735 ps, 2,350.1 um², 200.41 mW
   (`runs/excerpts/sdm_top_sg12_r3_signoff_run1.txt`). Pictures:
   `doc/images/sdm_top_sg12_r3_final.png`, and the clock span
   `clknet_7_6_0_clk_core` with its rule in
   `doc/images/sdm_top_sg12_r3_clock_span.png`.
5. Release 1.5 (run record 036): the top's sign-off, flat timing, analysis,
   GDS and hand-off folder read `sdm_tile_sg12_r3`'s views, layout and run;
   its layout stages keep `sdm_tile_sg12`'s timing views, on whose tree the
   clock spans are named (same abstract byte for byte; sign-off's worst
   slacks are equal on both tiles' views). Sign-off run 2 (working build of
   commit `d8a96e0`'s flow, `--record`): SIGNOFF OPEN, 30 checks pass,
   `goals` open on `power_mw` (listed in `signoff/pending`). `make
   release-1.5` builds the tile and the top with their sign-off runs, the
   analyses `tile_r3` and `rel15` (gates), the power and spare-pin tables,
   flat timing, the clock report and `build/handoff_sg12_r3` (38 files,
   the crosstalk reports among them; manifest line `# mask set
   sdm_top_sg12_r3 with sdm_tile_sg12_r3 (release 1.5), all layers`); each
   step after the tile runs even when one before it fails, and the chain
   then fails, naming the steps that failed.
6. Release run R10 (run record 036): `make release` as its four chains,
   each in a clean clone of `d8a96e0` beside the locked limits with
   `build/` empty, side by side from 04:32 UTC. Chains 1.1, 1.3 and 1.4
   ended with exit 0 (4 h 27 min, 4 h 29 min, 3 h 3 min): their nine
   configurations SIGNOFF PASS under `--release`, every rebuilt GDS equal
   to its release's, five hand-off folders, and the analyses of releases
   1.1, 1.3 and 1.4 in their chains as reports, equal to the working
   build's; `make sg12-compare` passed after them. Chain 1.5 ran every step
   and ended with exit 2 (3 h 44 min), naming four: the analysis `tile_r3`
   (glitch), the top's sign-off (SIGNOFF FAIL, 31 passed, `goals` on
   `power_mw`), `r3-spare-clearance` and the analysis `rel15`. Its tile
   ended in SIGNOFF PASS under `--release`; the GDS of the tile
   (`f7471632...`) and the top (`6efd6e43...`) equal the working build's,
   and `build/handoff_sg12_r3` was built (12 SDCs equal, wrong views
   refused).
7. DRC of the new top: sign-off's own draw and seeded draws 1 to 8 checked
   500 of the 800 windows (target at least 336), each passing; north band
   40 of 40, west band 42 of 60, spare groups 39 of 41, span-rule windows
   62 of 83, trunk-rule windows 186 of 246 (the layout has no shield
   wire). The windows are listed in
   `runs/excerpts/sdm_top_sg12_r3_drc_windows.txt`.

| Figure | Target | Release 1.4 | Release 1.5 | Source |
|---|---|---|---|---|
| Crosstalk bound, flat, after refinement | slack at least 0 | setup -21.02 ps, hold -62.92 ps (func SS) | setup -20.55 ps, hold -5.55 ps (func SS); tiles' paths pass | analyses `rel14`, `rel15` |
| Glitch, flat, func SS | no held level over its margin | 4,444 | 4,149 | analyses `rel14`, `rel15` |
| Tile alone: bound / glitch | pass / pass | `sdm_tile_sg12`: setup -22.21 ps / 120 levels | `sdm_tile_sg12_r3`: pass / 96 levels | analyses `tile_sg12`, `tile_r3` |
| `power_mw` (goal) | at most 200.5 mW | 200.38 mW | 202.08 mW (open) | sign-off run 2 of each |
| `cell_area_um2` (goal) | at most 2,590 um² | 2,327.1 um² | 2,350.1 um² | sign-off run 2 of each |
| Setup at SS, sign-off | at least +27.5 ps | +54.153 ps | +47.002 ps | sign-off run 2 of each |
| Hold at FF, sign-off (flow margin 5 ps) | met | +5.065 ps | +5.735 ps | sign-off run 2 of each |
| Flat hold at FF | at least +2.03 ps | +5.06 ps | +5.74 ps | `make r2-flat-timing`, `make r3-flat-timing` |
| Top cells | at most 15,000 | 12,105 | 12,433 | `make check-cells-top-r2`, `-r3` |
| Hold cells behind input ports | at most 1,344 | 1,344 | 1,512 (1,427 and 85 crosstalk delay cells; miss) | classification |
| Spare pins clear of design nets, with a free access point | all 558 | 435, 554 | 438, 553 (miss) | `make r2-spare-clearance`, `make r3-spare-clearance` |
| Tile power | none of its own; counted eight times in the top's goal | 16.05 mW | 16.25 mW | tile sign-off runs |

CI (`.ci/run`, empty HOME, clean clone of commit `ef62032`, which adds
documents only to the release 1.5 chain's commit `d8a96e0`) passed in
4,691 s (1 h 18 min) at lower priority beside the four chains of release
run R10; alone at `8dc332e` it took 2,166 s.

## Release 1.4: the speed grade's top implemented anew

Release 1.4 is a new all-layer implementation of the speed grade's top,
`sdm_top_sg12_r2`, with release 1.3's function (register interface
revision B, ID 32'h5344_4D02), on `sdm_tile_sg12`'s views unchanged. It
recovers the cells and power that release 1.2's layout spent on repair
buffers and delay cells, and gives each spare group a flop. Stage scripts
`flow/sdm_top_sg12_r2`, make rules `flow/r2.mk` and `flow/r2_measure.mk`,
configuration `signoff/sdm_top_sg12_r2.toml`, build folder
`build/sdm_top_sg12_r2`. Releases 1.0 to 1.3 keep their scripts.

1. Measure first (run record 029): every cell that release 1.3's layout
   added, by stage, cause and net class (`scripts/r2/classify_cells.tcl`,
   9,406 cells, 1,394 hold cells behind input ports), and sign-off's power
   by group (`scripts/r2/power_groups.py`, 201.519 mW; the top's own cells
   20.33 mW). Both refuse a bad input (`tests/run_classify_check.sh`,
   `tests/run_power_groups_check.sh`).
2. Means (run record 030): laypnr's crosstalk cures off, which had buffered
   3,016 nets into and over the tiles for edges that no limit asks for;
   one `HB4xp67` as the only delay cell; one spare flop a group, joined to a
   clock leaf after the tree and only then marked; ties of two gates. Eight
   attempts are recorded, five not kept.
3. Drop-in: floorplan, pins and grid are release 1.2's; the LEF abstract
   equals release 1.2's byte for byte; `frozen` holds ports, pins, pin
   order and outline against release 1.3's DEF.

| Figure | Target | Release 1.3 | Release 1.4 | Source |
|---|---|---|---|---|
| `cell_area_um2` (goal) | at most 2,590 um² | 2,729.8 um² | 2,327.1 um² | sign-off run 2 |
| `power_mw` (goal) | at most 200.5 mW | 201.52 mW | 200.38 mW | sign-off run 2 |
| Top cells | at most 15,000 | 17,609 | 12,105 | `make check-cells-top-r2` |
| Hold cells behind input ports | at most 697 (half of 1,394) | 1,394 | 1,344 (miss) | classification, run records 029, 030 |
| Setup at SS, sign-off | at least +27.5 ps | +47.414 ps | +54.153 ps | sign-off run 2 |
| Hold at FF, sign-off (flow margin 5 ps) | met | +6.233 ps | +5.065 ps | sign-off run 2 |
| Flat hold at FF | at least +2.03 ps | +2.60 ps | +5.06 ps | `make r2-flat-timing` |
| Clock-tree cells | sized from measured power | 497, 1.61 mW in buffers | 625, 1.61 mW in buffers (not sized) | classification, power by group |
| Power of the top's own cells | none | 20.33 mW | 19.09 mW | power by group |
| Spare flops | one a group, on its domain's chain | none | 18 | spare check, scan flush |
| DRC windows checked | at least 329 of 800, no marker beyond stock rules | 329 (release 1.2) | 336 | sign-off run 2 and seeds 1 to 3 |
| Port-register offset from the mean | at most 41.67 ps | 23.10 / 17.30 / 14.62 ps | 22.24 / 14.98 / 11.75 ps | sign-off `clocks` (SS/TT/FF) |
| Static IR drop, power at TT (0.70 V) | 0.6% tile, 2.4% top | tile 0.167%, top 1.189% | tile 0.167%, top 1.189% | sign-off `ir`; release 1.4: release run R11 |
| Static IR drop, power at SS (0.63 V, 100 C) | 0.6% tile, 2.4% top | not measured | tile 0.171% (1.08 mV), top 1.397% (8.80 mV) | `make ir-ss`, working build and release run R11 (run record 037) |

Sign-off run 1 of `sdm_top_sg12_r2` (working build at `90074ec`) passed 30
checks and failed `levels` (it read a tile run of an earlier session whose
`frozen` start file was then missing) and `record` (no recorded run yet).
Sign-off run 2 (working build at commit `27fffe3`, layout of `90074ec`,
`--record`; `runs/excerpts/sdm_top_sg12_r2_signoff_run2.txt`), after the
tile's own run again in this build (SIGNOFF PASS, 30 checks): SIGNOFF PASS,
31 checks, both goals met, `frozen`, `faults` (`id_rev`), `levels`, `drc`
among them. Seeded DRC draws 1 and 2 ran beside it.

Release 1.4 is commit `194a89f`; commit `8dc0189` adds documents only.
`make release` runs three chains one after the other; for a release they
run side by side, each in a clean clone of the release commit beside the
locked limits with `build/` empty:

1. `make release-1.1`: releases 1.0 and 1.1 (`sdm_tile`, `sdm_top`,
   `sdm_tile_eco1`, `sdm_top_eco1`), hand-off folders `build/handoff` and
   `build/handoff_eco1`.
2. `make release-1.3`: releases 1.2 and 1.3 (`sdm_tile_sg12`,
   `sdm_top_sg12`, `sdm_top_sg12_eco2`), `build/handoff_sg12` and
   `build/handoff_sg12_eco2`.
3. `make release-1.4`: `sdm_tile_sg12` and `sdm_top_sg12_r2`, the IR drop
   of both at SS (`make ir-ss`),
   `build/handoff_sg12_r2`.
4. `make sg12-compare`, the last step of `make release`, reads sign-off
   runs of chains 1 and 2, so it runs after both, in chain 2's clone with
   chain 1's `build/signoff/sdm_tile_eco1` and `build/signoff/sdm_top_eco1`
   copied in.

Release run R9 (run record 032) ran the three chains at `8dc0189` from
18:20 UTC: exit 0 in 2 h 37 min, 2 h 41 min and 1 h 28 min. All eight
configurations ended in SIGNOFF PASS under `--release` with `record`
compared, with the figures of release runs R6 to R8; every rebuilt GDS kept
its SHA-256 (release 1.0 `f05e82e7...`, `4808911c...`; release 1.1
`1f394545...`, `28a5de8e...`; release 1.2 `ac2c9003...`, `7960b764...`;
release 1.3 `511d9cff...`; release 1.4 `1cad9c3d...`); flat timing, clock
report and the five hand-off folders passed (12 SDCs equal in each, wrong
views refused), and `make sg12-compare` passed after both chains. Release
run R8 (`make release-1.4` at `194a89f`, run record 031) gave the same
figures. CI (`.ci/run`, empty HOME, clean clone) passed at `f09e0d0` in
26 min 52 s.

Release run R11 (run record 037, section 5) ran `make release-1.4` with
its new last step, `make ir-ss`, in a clean clone of `a4ffc1d` from 15:49
UTC on 2026-12-25: exit 0 in 3 h 22 min. `sdm_tile_sg12` (30 checks) and
`sdm_top_sg12_r2` (32 checks) ended in SIGNOFF PASS under `--release` with
`record` compared and the figures above (200.38 mW, 2,327.1 um², setup
+54.153 ps, hold +5.065 ps); both GDS kept their SHA-256; flat timing, the
clock report, the analysis `rel14` and `build/handoff_sg12_r2` passed; the
IR drop at SS equalled the working build's. CI (`.ci/run`, empty HOME,
clean clone of `d0caec1`) passed in 2,660 s beside it.

<img src="doc/images/sdm_top_sg12_r2_final.png" width="720" alt="Routed sdm_top_sg12_r2 with its spare groups by name">

## ECO 2: register interface revision B (release 1.3)

Release 1.3 is the speed grade with ECO 2, the block's first metal-only
ECO. It makes revision B of the register interface on release 1.2's masks:
ID reads 32'h5344_4D02 (ID[7:0], the register-interface revision, is 0x02), and a write
to ID gets the two-cycle ERROR and changes nothing (Rigaudon-SDM
interface, sections 4.1 and 5.2; specification, section 12). Everything
else is release 1.2's. The level is `sdm_top_sg12_eco2` (stage scripts in
`flow/sdm_top_sg12_eco2`, make rules `flow/eco2.mk`, configuration
`signoff/sdm_top_sg12_eco2.toml`, build folder `build/sdm_top_sg12_eco2`);
the tiles are `sdm_tile_sg12`'s, unchanged. Release 1.2's scripts and
results do not change.

1. Sources: `eco/eco2.patch` on ECO 1's patched copy, applied in
   `build/eco2/src` with no fuzz and no offset (RTL, top bench; the model
   holds no register map). New bench run `+test=id_rev`; the fault
   `eco/eco2_fault_id_okay.patch` puts the OKAY back and fails it.
2. Plan (run record 027, section 1): from release 1.2's final netlist and
   DEF, the fan-in cones of the response registers and `hrdata[1:0]`, the
   released nets to reuse, the spares by group, instance and site, the 33
   nets cut, joined and new, their lengths and the changed paths' slack.
3. Edit (`flow/sdm_top_sg12_eco2/patch.txt`): 15 spare gates, 6 of
   `ahb_0`, 8 of `ahb_1` and one `BUFx2` of `format_sync` as a repeater
   half way. No cell is added, removed, moved or resized; fill stays.
4. Route (review row DR-11): in a scratch session from release 1.2's DEF
   every other net is special with its shapes (18,974 nets), the ECO's 33
   nets route on M2 to M4, and `scripts/eco2/splice_def.py` splices their
   entries into release 1.2's DEF. The final database, built from release
   1.2's own with the same wires, writes that DEF byte for byte, and its LEF
   abstract equals release 1.2's.
5. Result (working build, commit `06793f4`): changed masks M1, V1, M2, V2,
   M3, V3, M4 only; `frozen` holds every routing layer with the 33 nets
   excepted, `cells_*` 0, `nets_rerouted` 33; the changed paths keep at
   least +256.4 ps of setup at SS and +84.3 ps of hold at FF; the block's
   setup +47.414 ps, hold +6.233 ps; all 11 DRC windows that hold a changed
   wire or a used spare checked by seeded draws.

Release 1.3 is commit `2cefc8e`. The release runs in two chains, each in a
clean clone of its own beside the locked limits with `build/` empty, side
by side (`make release-1.1`, `make release-1.3`; `make release` runs both
one after the other), since seven configurations one after the other come
to about five and a half hours (run record 028). Release run R7 (`make
release-1.3` at `2cefc8e`): `sdm_tile_sg12` (30 checks), `sdm_top_sg12`
(31) and `sdm_top_sg12_eco2` (32: `frozen`, `goals`, `faults`, `levels`,
`drc`, `record`) ended in SIGNOFF PASS under `--release`; release 1.2's GDS
rebuilt with SHA-256 unchanged (`ac2c9003...`, `7960b764...`) and ECO 2's
equals the working build's (`511d9cff...`). Release run R6 (`make release`
at `091ba28`, whose flow differs from `2cefc8e` only in the make targets
and one order-only prerequisite) passed releases 1.0 and 1.1 the same way
(28, 30, 30, 31 checks; GDS `f05e82e7...`, `4808911c...`, `1f394545...`,
`28a5de8e...` unchanged) with their flat timing, clock reports and hand-off
folders, and was stopped at the speed grade, which R7 runs. R7 also passed
the flat timing and clock reports of both of its pairs and `make
eco2-compare`, built `build/handoff_sg12/` and `build/handoff_sg12_eco2/`
(12 SDCs equal in each), and ended with exit 0 in 2 h 52 min. CI
(`.ci/run`, empty HOME) passed at `cde994d` in 24 min 22 s.

<img src="doc/images/sdm_top_sg12_eco2_region.png" width="720" alt="South band of sdm_top_sg12_eco2 from x 128 to 246 um: the 15 used spares and the ECO's 33 nets highlighted, other wires hidden">

## Speed grade 1.2 GHz (release 1.2)

The speed grade implements release 1.1's function anew at `clk_core` =
833.333 ps, for a chip that runs eight blocks at 76.8 GBd. Its levels are
`sdm_tile_sg12` and `sdm_top_sg12` (scripts in `flow/sdm_tile_sg12` and
`flow/sdm_top_sg12`, constraints `constraints/sdm_*_sg12.sdc`,
configurations `signoff/sdm_*_sg12.toml`, build folders
`build/sdm_*_sg12`). Both are drop-ins: the die, core, pins, pin order and
pin layers are release 1.1's, and both LEF abstracts equal release 1.1's
byte for byte. The port budgets are the requirements', unscaled (review row
DR-10). Release 1.0's and 1.1's scripts and results are unchanged.

1. Plan (run record 024): release 1.1's routed tile retimed at 833.333 ps
   fails 1,078 endpoints in five stage classes (T4 from the pair table and
   from the minima, T5, T6, T7 bit 0), worst -56.64 ps; release 1.1's top
   fails none (+27.52 ps).
2. Tile: synthesis at 833.333 ps at effort high closed every class
   (worst T5 +27.16 ps in sign-off) at 58.09% of the pinned core, 3.77%
   SLVT. Synthesis at medium effort had also met timing but at 58.95%, over
   the 58.5% bound of the floorplan check (review row DR-9).
3. Top: 180 spare gates in 18 groups beside the AHB-Lite slave, format
   synchroniser, broadcaster, feeders, LLR buffer and LLR output (the
   sdm_top floorplan, section 11); a trim of port hold cells before the
   router's last repair took setup from +10.78 to +44.97 ps (run record
   025).
4. Sign-off runs 1 of both levels: SIGNOFF PASS, tile 29 checks (setup
   +27.164 ps, hold +7.131 ps), top 30 checks (setup +44.967 ps, hold
   +6.233 ps, `levels` on the tile's run). `frozen` holds ports, pins, pin
   order and outline against release 1.1's final DEF of each level.
5. Own checks on the pair: utilization at the pinned core, abstracts,
   cells and SLVT, bit-slice, scan flush, four-state reset check at
   833.333 ps, channels, pass-through, spare cells, flat timing (setup
   +27.16 ps, hold +2.03 ps), clock report (boundary registers within
   20.23 / 14.57 / 15.12 ps at SS/TT/FF, flat), before/after table
   (`make sg12-compare`) and `build/handoff_sg12/`.

Release 1.2 is commit `d04b3ab`. In release run R5 (run record 026),
`make release` from a clean clone of it beside the locked limits, with
`build/` empty, all six configurations ended in SIGNOFF PASS under
`--release`: release 1.0's tile (28 checks) and top (30), ECO 1's tile (30)
and top (31), and the speed grade's tile (30) and top (31, with `levels` on
the sg12 tile's run), each with `record` compared. Release 1.0's and 1.1's
GDS files rebuilt with their SHA-256 unchanged, and the speed grade's equal
the working build's. The flat timing, clock report and before/after table of all three pairs passed, and the three hand-off folders were built (`build/handoff/`, `build/handoff_eco1/`, `build/handoff_sg12/`), each with its 12 SDCs checked; the run took 4 h 7 min (14,838 s) and ended with exit 0. Later commits change documents only.

<img src="doc/images/sdm_tile_sg12_final.png" width="480" alt="Routed sdm_tile_sg12: registers within 60 ps of setup closure and SLVT cells highlighted">

## Release 1.1 (ECO 1)

Release 1.1 is commit `06f67f5`. It adds ECO 1 to release 1.0: every LLR
saturates symmetrically, to -31 to +31 in place of -32 to +31, so the code
100000 never appears on `llr_out` (review row E-1). Release 1.0's RTL and
scripts are unchanged and still rebuild its databases byte for byte. The
ECO's RTL, model and bench changes are one patch in `eco/`, applied to a
copy in the build folder. The tile's ECO is one stage script on release
1.0's routed tile (`flow/sdm_tile_eco1/eco.tcl`): three cells per LLR beside
its bit 0 register, 21 cells added and 63 nets rerouted, no start cell moved.
The tile's abstract is unchanged, so the top keeps its released layout and
its GDS differs only inside the tile cell.

From a clean clone of that commit beside the locked limits, with `build/`
empty, `make release` rebuilt every result in 2 hours 5 minutes. All four
configurations ended in SIGNOFF PASS under `--release`: release 1.0's tile
(28 checks) and top (30), and ECO 1's tile (30, with `frozen`, `goals` and
its fault) and top (31, with `frozen`, `goals` and `levels` on the ECO
tile's run). The flat timing and the clock report passed on both pairs, and
both hand-off folders were built (`build/handoff/` and
`build/handoff_eco1/`), each with its 12 written SDCs equal to the flow's
worst slacks (release run R4, run record 023). Later commits add documents,
a comment in `signoff/sdm_top_eco1.toml`, which changes no setting, and the
picture target `sdm_tile_eco1-picture`, which the release does not run.

## Release 1.0

Release 1.0 is commit `027b0b9`, built and signed off by `make release` from
a clean clone in 67 minutes (release run R3, run record 020). Release run R4
rebuilt it unchanged: the GDS files keep their SHA-256 (tile `f05e82e7...`,
top `4808911c...`, run record 021).

## Status

Release 1.5 is not released (section above): `sdm_tile_sg12_r3` is signed
off in the working build (SIGNOFF PASS, 29 checks, run record 034);
`sdm_top_sg12_r3` on it is SIGNOFF OPEN on the power goal (run record
036), and no layout of it passes the project's crosstalk analysis.

Releases 1.0 to 1.3 (seven configurations) are signed off at the
requirements' targets and under the release bars (release runs R6 and R7;
run record 028; again in release run R10 at `d8a96e0`, run record 036,
with releases 1.4's and 1.5's chains beside them). Release 1.4's top, the eighth, is signed off in the
working build (sign-off run 2, run record 030); its release run is given in
the release 1.4 section above. Sign-off judges the static IR drop with power
at TT; release 1.4's two levels also pass at SS, 0.63 V, 100 C (tile
0.171%, top 1.397%; `make ir-ss`, run record 037). Release 1.0's layouts are tile layout run 010 and
top layout run 019; ECO 1's are the ECO stages of run 022 on them. RTL is
frozen at commit `a09d30e`; ECO 1's RTL is that RTL with `eco/eco1.patch`.
At RTL freeze the tile's cell area of 3,141.5 um² gives, at 58% utilization,
a core of 104.004 x 52.380 um and a die of 106.92 x 53.46 um, and the locked
limits hold both outlines as goals for both revisions.

The project's own checks pass on both pairs: cells and SLVT share,
floorplan and scan targets, channels, pass-through, bit-slice placement,
scan flush at both levels, four-state reset check (all four copies rerun
on 2026-12-25 under the verdict that passes only a run ending in BENCH
PASS, run record 037), flat timing of the whole block, the clock report with its 30 ps bound on boundary registers, the
hand-off SDC check, and for ECO 1 the comparison of the top's GDS with
release 1.0's. Each was seen to fail once on a bad input (Rigaudon-SDM
verification, section 5; run records 016, 018, 019 and 022).

The table below gives each target against what release run R4 measured, for
release 1.0 and ECO 1. Timing is at SS, 0.63 V, 100 C for setup and at FF
for hold, with 5% derates, from sign-off on extracted parasitics, unless the
row names the flat timing or another check.

| Target | Limit | Tile 1.0 | Tile ECO 1 | Top 1.0 | Top ECO 1 | Check |
|---|---|---|---|---|---|---|
| Clock `clk_core` | 925.926 ps | setup +36.0 ps, hold +6.9 ps | setup +36.0 ps, hold +6.9 ps | setup +118.5 ps, hold +4.2 ps | setup +118.5 ps, hold +4.2 ps | sign-off `slack` |
| Whole block, flat, both modes | same | setup +35.8 ps, hold +4.2 ps | setup +35.8 ps, hold +4.2 ps | | | `make flat-timing`, `make eco1-flat-timing` |
| Uncertainty | 28 ps setup, 8 ps hold | in the SDC | same SDC | in the SDC | same SDC | sign-off `sdc` |
| Port budgets | `sym_*` 420, `dec_*` 460, `llr_*` 370, `tx_*` 500, `h*` 1,250 ps | derived budgets met | met | met | met | sign-off `slack`, `clocks` |
| Boundary registers within 30 ps of their tile's mean | 30 ps | | | 23.61 / 19.43 / 17.12 ps (SS/TT/FF), flat | 23.61 / 19.43 / 17.12 ps (SS/TT/FF), flat | `make clock-report`, `make eco1-clock-report` |
| Decision latency | at most 14 cycles | 8 cycles | 8 cycles | 12 cycles | 12 cycles | top bench `workload`, sign-off `goals` |
| Throughput | 8 symbols, 56 LLRs a cycle | 1 and 7 | 1 and 7 | 8 and 56 | 8 and 56 | benches `workload`, sign-off `goals` |
| LLR range on `llr_out` | -32 to +31 (1.0), -31 to +31 (ECO 1) | met | met, no 100000 | met | met, no 100000 | benches, ECO fault |
| SLVT share | at most 28% of cells | 2.1% | 2.1% | 4.0% | 4.0% | `scripts/check_cells.py` |
| Tile utilization, outline | 58%, 2:1, M1 to M6 | 58.08%, 106.92 x 53.46 um | 58.14%, same outline | | | tile layout run 010, run 022 |
| Outline goals at RTL freeze | 5,716 um² tile, 78,124 um² top | 5,715.9 um² | 5,715.9 um² | 78,123 um² | 78,123 um² | sign-off `goals` |
| Top outline | 2:1 wide N/S, M1 to M7, channels at most 12 um | | | 395.28 x 197.64 um, channels 10.26 and 10.58 um | unchanged | `make sdm_top-check-channels`, frozen `outline` |
| Static IR drop, power at TT (0.70 V) | 3% per rail (0.6% tile, 2.4% top) | 0.157% | 0.157% | 1.073% | 1.074% | sign-off `ir` |
| Bit-slice registers within 2 um after routing | at least 95% | 1,728 of 1,728 | 1,728 of 1,728 | | | `make sdm_tile-check-bitslice`, `make sdm_tile_eco1-check-bitslice` |
| ECO cells added, nets rerouted | at most 21 and 63 (tile), 0 and 0 (top) | | 21, 63 | | 0, 0 | sign-off `frozen`, `goals` |
| Cells | estimates 27,000 and 14,000 | 20,641 placed | 20,662 placed | 17,285 placed | 17,285 placed | `scripts/check_cells.py` |
| Power, each level's workload run | none | 14.48 mW | 14.50 mW | 183.42 mW | 183.52 mW | sign-off `power` |
| Hand-off SDC | the flow's worst slacks | 6 cases equal | 6 cases equal | 6 cases equal | 6 cases equal | `make handoff`, `make eco1-handoff` |
| Release bars | SIGNOFF PASS with `--release` | PASS, 28 checks | PASS, 30 checks | PASS, 30 checks | PASS, 31 checks | release run R4 |

The SRAM has a typical-only timing view, so every figure of a path through
it is an estimate, derated 10%. The IR drop of each level is fed at its own
supply pins (the tile's M6 pins, the top's M7 straps), as the chip's grid
above feeds them; with power at TT the two shares add to 1.23%. The top's clock spread over
its own registers is 52.49 ps at SS in sign-off (42.82 ps before run 019),
since the delayed boundary registers now close the tree's late end; the
port-register skew that sign-off limits is 23.6 ps against 46.3 ps.

### Speed grade against release 1.1

The table gives the speed grade's figures from sign-off runs 1 of
`sdm_tile_sg12` (commit `2aad297`, configuration `ee5b077`) and
`sdm_top_sg12` (commit `1d39adc`) and the project's checks on the same
layouts, beside release 1.1's from release run R4. `make sg12-compare`
writes the comparison (`scripts/sg12/compare.py`).

| Target | Limit | Tile 1.1 | Tile sg12 | Top 1.1 | Top sg12 | Check |
|---|---|---|---|---|---|---|
| Clock `clk_core` | 925.926 ps (1.1), 833.333 ps (sg12) | setup +35.95, hold +6.92 ps | setup +27.16, hold +7.13 ps | setup +118.50, hold +4.18 ps | setup +44.97, hold +6.23 ps | sign-off `slack` |
| Whole block, flat, both modes | same | setup +35.83, hold +4.18 ps | setup +27.16, hold +2.03 ps | | | `make eco1-flat-timing`, `make sg12-flat-timing` |
| Worst stage class of the tile at 833.333 ps | 0 ps | -56.64 ps (T4, retimed) | +27.16 ps (T5) | | | `scripts/sg12/retime_tile.tcl` |
| Port budgets | requirements' (DR-10) | derived, met | derived, met | met | met, unscaled | sign-off `slack`, `sdc` |
| Boundary registers within 30 ps of their tile's mean | 30 ps | | | 23.61 / 19.43 / 17.12 ps | 20.23 / 14.57 / 15.12 ps | clock report, flat, SS/TT/FF |
| Drop-in: outline, pins, pin order, abstract | release 1.1's | | equal | | equal | sign-off `frozen`, `make sdm_*_sg12-check-abstract` |
| Tile utilization at the pinned core | 57.5% to 58.5% | 58.14% | 58.09% | | | `make sdm_tile_sg12-check-floorplan-finish` |
| Die-area goals | 5,715 to 5,716 um² tile, 78,122 to 78,124 um² top | 5,715.9 um² | 5,715.9 um² | 78,123 um² | 78,123 um² | sign-off `goals` |
| SLVT share | at most 28% | 2.12% | 3.77% | 3.97% | 5.17% | `scripts/check_cells.py` |
| Cells | estimates 27,000 and 14,000 | 20,662 | 20,764 | 17,285 | 17,609 | `scripts/check_cells.py` |
| Cell area | none | 3,144.6 um² | 3,141.9 um² | 2,669.2 um² | 2,729.8 um² | sign-off figures |
| Spare cells in the top | about 1% of cells | | none (DR-9) | | 180 gates, 1.02% | `make sdm_top_sg12-check-spares` |
| Bit-slice registers within 2 um | at least 95% | 1,728 of 1,728 | 1,728 of 1,728 | | | bit-slice check |
| Latency, throughput | at most 14 cycles; 8 symbols, 56 LLRs | 1 and 7 | 1 and 7 | 12 cycles, 8 and 56 | 12 cycles, 8 and 56 | benches, sign-off `goals` |
| Static IR drop, power at TT (0.70 V) | 0.6% tile, 2.4% top | 0.157% | 0.167% | 1.074% | 1.189% | sign-off `ir` |
| Power, workload run | none | 14.50 mW | 16.05 mW | 183.52 mW | 201.51 mW | sign-off `power` |
| Mutants | all caught or listed | 30 of 30 | 30 of 30 | 28 of 30 | 28 of 30 | sign-off `mutants` |

### ECO 2 against release 1.2

The table gives ECO 2's top (working build at commit `06793f4`: sign-off
groups of run record 027, seeded DRC draws 1 to 4, the project's checks,
`make eco2-flat-timing` and `make eco2-clock-report`) beside release 1.2's
top from release run R5. The tiles are release 1.2's.

| Target | Limit | Top 1.2 | Top ECO 2 | Check |
|---|---|---|---|---|
| Clock `clk_core` | 833.333 ps | setup +44.97, hold +6.23 ps | setup +47.41, hold +6.23 ps | sign-off `slack` |
| Whole block, flat, both modes | same | setup +27.16, hold +2.03 ps | setup +27.16, hold +2.60 ps | `make sg12-flat-timing`, `make eco2-flat-timing` |
| Changed paths (`clk_fab`, 2.5 ns) | 0 ps | setup +525.8 ps, hold +18.7 ps at the worst | setup +256.4 ps, hold +84.3 ps at the worst | ECO finish stage, extracted |
| Register interface | revision B | A | B: ID 32'h5344_4D02, ID write ERROR | bench `id_rev`, fault, `equiv` |
| Cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| Nets rerouted | the plan's 33 | | 33 | sign-off `frozen`, `goals` |
| Wiring of every other net, all 13 routing layers | unchanged | | unchanged | sign-off `frozen` |
| Changed masks | metal and via only, M1 to M4, V1 to V3 | | M1, V1, M2, V2, M3, V3, M4 | `make eco2-check-masks` |
| LEF abstract, pins, outline | release 1.2's | | equal byte for byte | `make sdm_top_sg12_eco2-check-abstract`, `frozen` |
| Long nets (over about 100 um) | `INVx2`, `BUFx2` or `OA22x2` driver | | none over 81.6 um; slew within 0.32 ns | ECO stage, sign-off `electrical` |
| Spares used, free | | 0, 180 | 15 (`ahb_0` 6, `ahb_1` 8, `format_sync` 1), 165 | `make eco2-spare-list`, `make eco2-check-spares` |
| Boundary registers within 30 ps of their tile's mean | 30 ps | 20.23 / 14.57 / 15.12 ps | 20.23 / 14.57 / 15.12 ps | clock report, flat, SS/TT/FF |
| DRC windows with a changed wire or used spare | all checked | | 11 of 11, no marker beyond the stock rules | seeded draws, `scripts/eco2/eco_windows.py` |
| Static IR drop, power at TT (0.70 V) | 2.4% top | 1.189% | 1.189% | sign-off `ir` |
| Power, workload run | none | 201.51 mW | 201.52 mW | sign-off `power` |
| Mutants | all caught or listed | 28 of 30 | 28 of 30, 20 of 20 | sign-off `mutants` |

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
committed files: `make signoff` (release 1.0's levels to GDS and views, each
level's whole sign-off run and the project's own checks, then ECO 1's, then
the speed grade's, then ECO 2's top, then the four hand-off folders), or
`make release` for the same with sign-off's release bars. Sign-off runs
one at a time; `SIGNOFF_JOBS="-j N"` pins its threads where other work
shares the machine. Each stage is redone only when the content of its inputs
changes. A release run starts from an empty `build/`.

The speed grade has its own targets: `make synth-tile-sg12`,
`make synth-top-sg12`, `make sdm_tile_sg12-handoff` and
`make sdm_top_sg12-handoff` (stages, GDS, views and the level's checks),
`make sg12-checks`, `make sg12-flat-timing`, `make sg12-clock-report`,
`make sg12-compare`, `make sg12-handoff` (`build/handoff_sg12/`) and the
pictures `make sdm_tile_sg12-picture` and `make sdm_top_sg12-images`.
`make signoff` and `make release` run the speed grade after ECO 1.

ECO 2 has its own targets: `make eco2-src` (the patched copy in
`build/eco2/src`), `make synth-top-eco2`, `make sdm_top_sg12_eco2-plan`,
`make sdm_top_sg12_eco2-layout` (plan, ECO stage, splice, finish, GDS and
views), `make eco2-checks` (changed masks and their cases, spare list and
spare check with its cases, scan flush, abstract, cells, four-state reset
check), `make eco2-flat-timing`, `make eco2-clock-report`, `make
eco2-compare` (`build/eco2/compare.txt`), `make eco2-handoff`
(`build/handoff_sg12_eco2/`) and `make sdm_top_sg12_eco2-picture`.

Release 1.5 has its own targets: `make sdm_tile_sg12_r3-handoff`,
`make r3-tile-checks`, `make synth-top-r3`, `make sdm_top_sg12_r3-handoff`,
`make r3-checks`, `make r3-classify`, `make r3-power`,
`make r3-spare-clearance`, `make r3-flat-timing`, `make r3-clock-report`,
`make r3-drc-windows`, `make r3-handoff` (`build/handoff_sg12_r3/`), the
analyses `make xtalk-tile_r3` and `make xtalk-rel15`, the pictures
`make sdm_top_sg12_r3-picture`, and the chain `make release-1.5`.
`make signoff` and `make release` run release 1.5's chain last.

`make ir-ss` measures the static IR drop of release 1.4's tile and top
with sign-off's power corner at SS, 0.63 V, 100 C
(`signoff/sdm_tile_sg12_ir_ss.toml`, `signoff/sdm_top_sg12_r2_ir_ss.toml`,
`--only power,ir`, folders `build/signoff/*_ir_ss`); the power goals stay
judged at TT. It is the last step of `make signoff-1.4` and
`make release-1.4`.

ECO 1 has its own targets: `make eco1-src` (the patched copy of the RTL,
model and benches in `build/eco1/src`), `make eco1-layout` (both ECO stages,
GDS and views), `make eco1-checks`, `make eco1-flat-timing`,
`make eco1-clock-report` and `make eco1-handoff`.

`make handoff` builds every view of both levels of release 1.0 into
`build/handoff/`, and `make eco1-handoff` those of ECO 1 into
`build/handoff_eco1/`: GDS, abstract LEF, Liberty at SS, TT and FF,
netlists, SPEF, plain SDC for each mode and corner with the port budgets as
numbers, the bit-slice placement files and a manifest. Each times every SDC
against the source constraints and fails on any difference (Rigaudon-SDM
integration notes, sections 1 to 3).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests for release 1.0 and ECO 1, the
four-state reset check of release 1.0, ECO 1 and ECO 2 (a run passes only
when it ends in BENCH PASS with no control output unknown after reset), the
cell check, the abstract check, the four-state verdict and the tile power
reader of `make ir-ss` on their cases, the function checks of all seven
configurations (`signoff run ... --only lock,design,bench,coverage,mutants`,
and `faults` for ECO 2's top), the tile's flow through global
placement with the equivalence proof of that netlist and the floorplan and
scan checks, and the early constraint checks of both levels.

The constraints source the sign-off install's `sdc.tcl` through
`SIGNOFF_HOME`, which make finds from the `signoff` command on the path and
exports; give `make SIGNOFF_HOME=...` where the install lies elsewhere, and
set it in the environment for a sign-off run started by hand.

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
| `eco/` | ECO 1's and ECO 2's patches of the RTL, model and benches, their faults, and the make rules of the patched copies |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages of each level (one Tcl script a stage), the ECO 1 stages of both levels, the speed grade's levels (`flow/sdm_*_sg12`), ECO 2's stage (`flow/sdm_top_sg12_eco2`), and their make rules |
| `tools/` | the synthesis, router, simulator and equivalence tools' own scripts and settings |
| `scripts/` | the project's own checks, the budget derivation and the hand-off SDC writer |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/specification.rst` | the specification: function, pipeline, floorplan, clocking, timing targets and port budgets, verification, review table |
| `doc/interface.rst` | the interface: ports and pin order of both levels, registers, AHB-Lite behaviour, format change, frames, reset, modes, meeting requests |
| `doc/` | design review record, budgets, floorplans, timing, integration notes, verification |
| `runs/` | table and records of the runs, sign-off excerpts |

## Open items

No sign-off check misses in any of the nine configurations (the eight
released and `sdm_tile_sg12_r3`), so `signoff/pending` is empty; release
1.4 misses one own target (item 15), and the project's crosstalk analysis
lists misses on every layout (items 20 to 24). The following weaknesses stay open, each with
its figure and the run that gave it.

1. Cells against the plan's estimates: the tile's 20,641 placed cells are
   76% of 27,000 (20,662 with ECO 1), with `METRIC_W` at 12, the widest
   accepted; the top's 17,285 are 123% of 14,000 (release run R4,
   `scripts/check_cells.py`). The speed grade has 20,764 (77%) and 17,609
   (126%, 180 of them spare gates). No unit was cut or padded; the
   estimates are not limits.
2. The top's input ports keep about 1,470 hold cells. They come from the
   specification's port budgets, counted from the mean clock arrival with
   opposite derates on the two clock paths (run record 015, section 2).
3. Mutants: the top's draw catches 28 of 30 (93%) and 20 of 20 in control
   logic, for release 1.0 and ECO 1 alike (release run R4), and for the
   speed grade (its sign-off run 1), with the same survivors. Survivors 8 and
   17, and mutants 5 and 29 that sign-off set aside, have no port-level
   test; the reasoning for each is in Rigaudon-SDM verification, section
   2.4. No tool proved them equivalent. Two further draws of the ECO tile
   (seeds 1 and 2) each left one control mutant alive, `stage_token` or
   `stage_valid` not cleared in reset, which shows only after a reset
   shorter than the specified minimum of 40 ns; no test was added (verification,
   section 6).
4. DRC: sign-off checks a drawn fifth of the top's 800 windows of 10 um and
   36 of the tile's 66. With five further seeded draws each, the checked
   windows are 392 of 800 at the top (release run R3 and seeds 1 to 5 on
   top layout run 019, run record 020), 59 of 66 at the release 1.0 tile
   (run record 017) and 58 of 66 at the ECO 1 tile, whose every new cell
   lies in a checked window (run record 023). No draw found a marker beyond
   the rules that stock blocks break. The other windows were not checked:
   262 of the top's 408 lie wholly inside a tile, and the tiles' lie on
   their west and east edges. The ECO top's layout is release 1.0's, so its
   draws stand.
5. The hand-off SDCs are checked against OpenSTA's reading of the source
   constraints. Sign-off's own session leaves the macros' clock pins out of
   the mean arrival, which moved the top's mean by 0.44 ps at SS in run 016;
   the hand-off files were not timed in sign-off's session (Rigaudon-SDM
   integration notes, section 3.4).
6. The ECO top's frozen check starts from release 1.0's DEF read into
   OpenROAD's database, since sign-off refuses a start file equal to the
   final layout's and the ECO top's DEF is release 1.0's byte for byte (run
   record 022, section 4).
7. After ECO 1, bit 0 of LLR 1 has 36.78 ps of setup slack at SS, within
   0.83 ps of the tile's worst path (run record 022, section 3). In the
   speed grade that class keeps +97.57 ps.
8. Speed grade, flat hold: +2.03 ps at FF on `sym_vld` to
   `u_west.r1_valid`, against +7.27 ps at the top alone. The flat port
   budgets count from a mean clock arrival that takes in the tiles'
   registers, 4.83 ps earlier than the top's own (Rigaudon-SDM timing across
   the levels, section 5.2). Sign-off, which counts from each level's own
   registers, gives +6.23 ps.
9. Speed grade, DRC: the tile's windows checked are 57 of 66 (sign-off run
   1 and seeds 1 to 5, `runs/excerpts/sdm_tile_sg12_drc_windows.txt`); the
   top's are 329 of 800 (sign-off run 1 and seeds 1 to 3,
   `runs/excerpts/sdm_top_sg12_drc_windows.txt`). No draw found a
   marker beyond the rules that stock blocks break.
10. Speed grade, spare cells: 180 gates and no flop, since a
    `set_dont_touch` flop stops the tree builder; an ECO that needs a
    register takes one from the logic. Each of the 36 tie cells drives 10.5
    inputs on average, and the router warns (RSZ-9918) without changing
    them. In `doc/images/sdm_top_sg12_final.png` the cells are under a
    pixel, so the groups are marked by name; `sdm_top_sg12_spares_ahb0.png`
    shows one group close up.
11. The speed grade's RTL check rests on 20,000 random cycles for 123 of
    the tile's 10,395 compare points (120 in release 1.1), as sign-off's
    note states; the equivalence check of the netlist proves all.
12. ECO 2, spare pins: release 1.2 kept no free spare's pins clear of other
    wires, and the router had run neighbours' wires over them. The output of
    `ahb_1`'s `XOR2x1` has no pin access; a later ECO can find a spare
    unusable only by routing to it (run record 027, section 2).
13. ECO 2, DRC: the 11 windows that hold a changed wire or a used spare
    were each checked by seeded draws 1 to 4 (`scripts/eco2/eco_windows.py`,
    `runs/excerpts/sdm_top_sg12_eco2_drc_windows.txt`); the other windows of
    the ECO top are release 1.2's layout and stand as open item 9 gives.
14. ECO 2, bench: a variant that refuses the ID write in `hreadyout` and
    `hresp` but still opens the data phase passes every bench run, since a
    data phase at offset 0 writes nothing and returns no data; only the
    equivalence check covers `data_phase_valid` (Rigaudon-SDM verification,
    section 6.2).
15. Release 1.4, hold cells behind input ports: 1,344 against the own
    target of at most 697, half of release 1.3's 1,394 (run record 030,
    section 2). Three attempts: one `HB4xp67` a port (1,523 to 1,344 with
    the rest of the flow), earlier clock taps for the input-port registers
    (the hold need moves into stage B and the west band's logic: 1,988),
    port wires of 10 um (about 2 ps at FF: 1,424, 434 cells more elsewhere).
    The cause: with the reference register at the mean, the 5% derates on
    some 230 ps of tree at FF ask about 31.5 ps of data delay with the 5 ps
    margin, one delay cell gives at most 29.5 ps, and sign-off's 41.67 ps
    bound on port registers leaves the stage A registers about 11.5 ps of
    earlier tap at FF.
16. Release 1.4, clock tree: not sized from its measured power (review row
    DR-13). The tree has 625 cells against release 1.3's 497 and the same
    1.61 mW in its buffers; one trial with larger leaf clusters gave a later
    tree and 27 ps less setup and was not kept. The power goal is met by the
    repair buffers alone, with 0.12 mW to spare (200.38 mW against 200.5
    mW).
17. Release 1.4, long nets: no layer assignment of feeders, returns and LLR
    buses to M4 to M6 and no planned repeater sites; laypnr's own repair
    places the 870 slew buffers that remain.
18. Release 1.4, crosstalk: laypnr's cures against coupling from switching
    neighbours are off, as no limit of the specification and no check of
    sign-off asks for them (checks not run, item 5); nets into and over the
    tiles now keep Liberty's slew limit only.
19. Release 1.4, spare pins: no step keeps other nets' wires off the free
    spares' pins. `make r2-spare-clearance` (`scripts/r2/spare_pin_clearance.tcl`,
    working build at `8dc0189`) counts other nets' M2 and V1 shapes over
    the M1 shapes of each signal pin of each free spare gate: 241 of 558
    pins clear, 435 clear of all but other spares' tie nets, 554 with at
    least one free V1 access point, 4 with none (all outputs in
    `format_sync`); release 1.3: 309 of 511 clear, 398 clear of design
    nets, 4 with none. The groups `ahb_0`, `ahb_1`, `format_sync` and
    `broadcast_0` have design nets over nearly every pin. The target
    fails and stays out of `make signoff` and CI; its cases pass
    (`make r2-spare-clearance-check`). Excerpt
    `runs/excerpts/r2_spare_clearance.txt`.
20. Crosstalk, released layouts (run record 033): releases 1.1, 1.3 and
    1.4 fail the project's delay bound after refinement (setup inside the
    tiles at func SS, -28.38, -21.94 and -21.02 ps; hold at the tops, down
    to -62.92 ps at func SS in release 1.4) and the glitch check (release
    1.4 flat: 4,444 held levels over their margin at func SS, worst ratio
    2.359). The released layouts do not change; the analysis reports them
    and passes as a report.
21. Release 1.5's top `sdm_top_sg12_r3`: no layout passes the analysis
    after four different means (run record 035). Best (attempt 6, merged
    with `sdm_tile_sg12_r3`, run record 036): hold -5.55 ps at func SS on
    `tx_in` into stage A (the hold deficit of 0 to 9 ps is narrower than
    the late setup room of 28 to 38 ps less one delay cell), setup
    -20.55 ps (`sym_vld`) and -10.18 ps (`broadcast` to `cfg_wdata`) at
    func SS, 4,149 held levels over their glitch margin at func SS, and
    1,512 hold cells behind input ports against 1,344. The cause of
    the hold misses is the clock: about 120 ps separate the reference and
    capture registers' clock arrivals under the bound, a third of the
    clock nets' capacitance is coupling, and a four-times rule does not
    route on M6 in the bands. Release 1.5 is not released.
22. `sdm_tile_sg12_r3` fails the glitch check (func SS 96 held levels over
    the margin, worst ratio 1.253; func FF 117, 1.372) after three rounds of
    driver sizing; the third broke the 58% budget (run record 034).
23. `sdm_tile_sg12_r3` draws 0.208 mW more than `sdm_tile_sg12` (1,157
    cells swapped from LVT to SLVT +0.105 mW, cells of the same master
    +0.064 mW, resized cells +0.026 mW): 1.66 mW for eight tiles, against
    0.12 mW of room under the new top's power goal of 200.5 mW (run
    records 034 and 036).
24. The analysis's limits (timing across the levels, section 8.1): at
    sign-off's 0.1 fF coupling threshold the couplings between the top's
    wires and the tiles' are written as ground capacitance, so the bound
    takes them at x1 (0.300 pF of such coupling in release 1.4 at a
    0.001 fF threshold); the glitch check gives tie cells the largest
    holding resistance of the layout and lumps each net's whole wire
    resistance at its driver; no transient check of a clock pin's margin
    was run.
25. Release 1.5 under the release bars: release run R10's chain 1.5
    fails (exit 2) on items 21, 22, 26 and the spare pins (item 19 on the
    new top: 438 of 558 pins clear of design nets, 5 without a free access
    point); chains 1.1 to 1.4 pass with the analysis in each (run record
    036). DRC windows of the new top that hold the clock rules' wires:
    21 of 83 span windows and 60 of 246 trunk windows are in no draw.
26. Release 1.5's power goal: `sdm_top_sg12_r3` on `sdm_tile_sg12_r3`
    draws 202.08 mW against the goal of at most 200.5 mW (sign-off run 2,
    `goals` open, listed in `signoff/pending`). The cause is item 23.
    Undoing every threshold swap of the tile would give back at most
    0.84 mW, which leaves about 201.2 mW, so the goal asks for power
    recovery beyond the tile's edits; none was tried (a move of slack-rich
    cells to a slower threshold in the tile and the top would be the next
    means). Release 1.5 cannot pass under the release bars while this item
    is open.

## Checks not run

1. LVS at device level: the kit has no LVS deck, so sign-off traces the
   GDS's metal and vias to the cells' pins and extracts no device. At the
   top each tile is traced to its pins and checked inside at its own level.
2. Antenna rules: the kit has none; sign-off reports `antenna` as N/A.
3. SRAM layout and timing: the kit's `fakeregfile_128x64` has a LEF and a
   typical-only Liberty view and no GDS. The top's GDS holds the six SRAMs
   as empty cells, LVS takes them as black boxes, and their paths are
   estimates at every corner.
4. DRC outside the drawn windows (open item 4).
5. Crosstalk in sign-off: the sign-off command has no crosstalk check.
   The project's own analysis stands in (release 1.5 section; timing
   across the levels, section 8); it is not sign-off's. Glitch power is not
   counted: power takes its activity from a simulation without delays.
6. Release 1.0's configurations freeze nothing and plant no fault, so their
   `frozen` and `faults` are N/A; ECO 1's top and the speed grade's top
   plant no fault either, since their own logic is release 1.0's. No rebuilt view is listed, so `rebuilt` is
   N/A everywhere. The tile has no macro, so its `macros` is N/A.
7. The clock report measures functional mode only; the trees are the same
   in shift mode.
8. The 52 RTL runs from random start states are not a make target
   (Rigaudon-SDM verification, section 7).
