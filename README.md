# Mackenzie-TSA

Mackenzie-TSA is the INT8 training engine of an edge SoC, built in ASAP7 for
1.0 GHz. Four copies of a hardened tile (`tsa_tile`) stand around a spine of
top logic (`tsa_top`). Each tile holds three operand buffers of four 256x32
SRAM banks in an interleaved layout, so that operands can be read by rows or
by columns without a transpose pass, and a 3x8 output-stationary array of
INT8 multipliers with INT32 accumulators. The top holds the command
sequencer, 256-bit AXI4-Stream ingress and egress, a split-K reduction with
power-of-two requantization, four 256x128 result buffers and APB registers.
The design has 52 SRAMs. Revision A0 is the frozen design; revision A1, made
as an ECO on the routed A0 tile, lets the operand buffers take a fill on
every cycle while egress backpressure holds the arrays. Both are delivered.

![routed tile](runs/pictures/tsa_tile_route.png)

The picture is the routed tile of run `tile-route`: the W banks at the west
edge and the A and G banks along the north edge face the array, and every pin
is on the spine edge at the bottom.

## Status

| release | commit | run of `make signoff` | outcome |
|---|---|---|---|
| 1.0 | 43279a4 | `release-1.0b` | SIGNOFF PASS at `tsa_tile`, `tsa_tile_a1`, `tsa_top` and `tsa_top_a1`, without `--release` |
| 1.1 | b5a3eab | `release-1.1` | SIGNOFF PASS at `tsa_tile`, `tsa_tile_a1` and `tsa_top_a1` with `--release`; `tsa_top` SIGNOFF OPEN, its only open item the cells goal |
| 1.2 | 1ba3c60 | `release-1.2` | as 1.1: SIGNOFF PASS at `tsa_tile`, `tsa_tile_a1` and `tsa_top_a1` with `--release`; `tsa_top` SIGNOFF OPEN, its only open item the cells goal |
| 1.3 | 3c7f263 | `release-1.3` | SIGNOFF PASS at `tsa_tile`, `tsa_tile_a1`, `tsa_top` and `tsa_top_a1`, all four with `--release` |

Release 1.3 is signed off at all four levels with `--release` (run
`release-1.3`, a `make signoff` from a clean checkout of 3c7f263). Its top
meets the goal of at most 28,000 cells after synthesis with 27,946, from two
attempts at the top's own logic (runs records `result-buffer`,
`top-control` and `top-cells`), and its flow reads the SDC after each
stage's parasitics, as sign-off does, which took the top's hold buffers from
4,059 to 3,343. The release run built all 44 stage files of the four levels
the same as run `top-1.3`, whose figures are given below. The tile is that of 1.1 and
1.2, and 1.2 stays buildable from 1ba3c60.

Release 1.2 changes the bench, its cases and its proofs, not the design
(runs record `bench-1.2`): the RTL, constraints and flow scripts are 1.1's.
Its release run built the tile's and the top's routed databases with the
md5 that run `release-1.1` recorded, and every stage file that a rebuild of
1.1 reached was the same (runs record `release-1.2`), so the figures below
for 1.1 are 1.2's too.

Release 1.1 recovers area and power in the top's own logic; the tile is that
of 1.0, with its RTL, scripts and databases. The fill router keeps each
beat once for all tiles, and the result path stages a beat only in its lane
queue and one requantizer input register (specification, Fill router,
Result path and Top size). The top's own logic went from 34,607 to 29,923
cells after synthesis, and from 40,263 to 35,939 placed cells. The
goal of at most 28,000 cells after synthesis is not met: it stays open in
`signoff/pending`, so the top is not signed off at 1.1's goal, and its
sign-off runs without `--release` (runs record `top-cells` gives the
attempts and what limits the figure).

Release 1.0 stays buildable: a clean checkout of 43279a4 with the lock beside
it and `make signoff` rebuilds it (run `release-1.0b`).

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts.
The runs are recorded in `runs/`; the weaknesses that are known are listed
below.

![routed top](runs/pictures/tsa_top_1.3.png)

The routed top of release 1.3 (run `top-1.3`, the same database in run
`release-1.3`). The lower tiles are flipped
about the horizontal axis so that all four face the spine, the result
buffers stand in two pairs at the east end, and the keep-out sits in the
channel between `u_tile0` and `u_tile1`.

## Targets and results

The 1.0 figures are from run `release-1.0b` (commit 43279a4), a `make
signoff` that built both levels of both revisions from an empty build
folder. The 1.1 figures are from run `top-1.1` (the top of commits 0f5a0e7
and a786247 over the tile of 1.0, with fresh sign-off runs of both tile
revisions), unless the row names another run; the release run `release-1.1`
(commit b5a3eab, 1 h 46 min) built a top byte for byte the same. The 1.3
figures are from run `top-1.3`, a build of the 1.3 top (RTL, constraints and
flow of commit 486ddcc) over a fresh build of the same tile, and the
release run `release-1.3` (commit 3c7f263) built the tile and the top
byte for byte the same. The A1 top shares the A0 figures unless a cell
names A1.
A0 and A1 share a figure unless the cell gives both. Slacks are at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty; hold is at FF with 8 ps of uncertainty (23 ps at the tiles'
clock pins in the top's SDC).

| target | specification | 1.0 (run `release-1.0b`, 43279a4) | 1.1 (run `top-1.1`, the same top in `release-1.1` at b5a3eab) | 1.3 (runs `top-1.3` at 486ddcc and `release-1.3` at 3c7f263) |
|---|---|---|---|---|
| tile setup, SS | slack >= 0 at 1.0 GHz | +34.2 ps | +34.2 ps (the same tile) | the same tile |
| tile hold, FF | slack >= 0 | +9.9 ps | +9.9 ps | the same tile |
| top setup, SS | slack >= 0 at 1.0 GHz | +31.7 ps | +19.2 ps | +7.8 ps |
| top hold, FF | slack >= 0 | +8.0 ps | +4.8 ps | +6.2 ps |
| flat timing, both levels' routed netlists and parasitics | slack >= 0 | setup +31.3 ps (SS); hold +8.0 ps (FF), func and shift | setup +19.2 ps (SS); hold +4.8 ps (FF), func and shift | setup +10.0 ps (SS); hold +6.2 ps (FF), func and shift |
| clock, tile | insertion about 250 ps | latency 230 ps, skew 34.2 ps, port skew 17.6 ps | the same tree | the same tree |
| clock, top | slew 60 ps (TT), port skew 50 ps on `clk` | latency 451 ps, skew 67.8 ps, port skew 36.6 ps, slew 36.5 ps | latency 454 ps, skew 67.3 ps, port skew 26.4 ps, slew 27.5 ps | latency 479 ps, port skew 22.3 ps (SS) |
| throughput | 96 MACs per cycle (three array rows) | 96 | 96 | 96 |
| fill rate in stalls | A0 one strip every other cycle; A1 one strip per cycle | A0 0.50, A1 1.0 strip per cycle | A0 0.50, A1 1.0 strip per cycle | A0 0.50, A1 1.0 strip per cycle |
| scatter fill to four tiles | ingress at full rate | 1.00 beat per cycle | 1.00 beat per cycle | 1.00 beat per cycle |
| tile static IR drop | 1% (of the 3% total) | 0.51% | 0.51% | 0.51% |
| top static IR drop | 2% | VDD 1.39% (9.72 mV), VSS 1.24% (8.64 mV) | VDD 1.39% (9.71 mV), VSS 1.24% (8.65 mV) | VDD 1.39% (9.73 mV), VSS 1.24% (8.65 mV) |
| power on the workload (TT) | | tile 65.5 mW; top with four tiles 302.1 mW | tile 65.5 mW; top with four tiles 300.6 mW, of it the top's own 39.0 mW (40.2 mW at 1.0) | top with four tiles 300.3 mW, of it the top's own 38.7 mW |
| A1 tile ECO | at most 400 cells added or moved; pins, clock tree and grid kept | 2 of 400 (one AND2 and a renamed register), 3 nets rerouted | the same | the same |
| DRC, LVS | clean | no judged marker at either level (top: 198 of 990 windows), LVS clean | no judged marker at either level, LVS clean | no judged marker at either level, LVS clean |
| control outputs after reset (four-state) | none unknown | none, RTL and routed netlists, A0 and A1 (run `release-1.1`; A0 also in `top-1.1`) | none, RTL and routed netlists, A0 and A1 | none, RTL and routed netlists, A0 and A1 |
| scan chains | 4 a tile; top chains through the tiles, and a `pclk` chain | every chain shifts with the kit's cell models, 20,585 scan flops | every chain shifts with the kit's cell models, A0 and A1 (run `release-1.1`); 6,507 scan flops at the top | every chain shifts with the kit's cell models, A0 and A1 |
| tile utilization, aspect | 52%, at most 1.3 | 51.9% at the floorplan (54.3% routed), 1.01 (runs `tile-place` at 6f1acc2, `tile-route` at fc84bf5) | the same outline | the same outline |
| tile outline (die) | at most 15,371 um2 | 15,370.4 um2 (122.688 x 125.28 um) | the same | the same |
| top outline (die) | no larger than 1.0 (goal) | 96,299.6 um2 | 96,299.6 um2; the spine carries the same crossing nets, so it stays 40 um | 96,299.6 um2 |
| routing layers | tile M1 to M6, pins on the spine edge; top signals to M7 | tile M1 to M6, 251 pins on the south edge; top M1 to M7 | the same | the same |
| top channels, keep-out | at most 12 um, 20 x 20 um | 9.936 um, 20 x 20 um clear | the same | the same |
| SLVT share | at most 25% | 0% at both levels | 0% at both levels | 0% at both levels |
| top's own cells after synthesis | about 14,000 planned; at most 28,000 (goal of 1.1) | 34,607 (8,457 flops) | 29,923 (6,511 flops); goal not met | 27,946 (6,135 flops); goal met |
| top placed cells | fewer than 1.0 | 40,263, of them 3,601 hold buffers | 35,939, of them 4,059 hold buffers (31,880 without, against 36,662) | 33,432, of them 3,343 hold buffers |
| top wire length | | 348,966 um | 337,872 um | 336,356 um |
| top route times, 12 threads | | global route with repairs 22 min, detailed route 37 min | global route with repairs 4 min, detailed route 32 min (run `top-1.1`) | global route with repairs 35 min, detailed route 85 min, beside other runs |
| cells, both levels | tile about 27,000 | tile 25,935 after synthesis (A1 25,691); 129,437 placed at both levels (A1 128,441) | tile the same; 125,113 placed at both levels (A1 124,117) | tile the same |

## RTL freeze

The RTL was frozen for release 1.0 at commit bddd21e ("Register the
shift-table lookup index in the result path"). Release 1.1 changes only the
top's RTL, for area and power recovery, in commits 8e87e34, 1d4d37b and
0f5a0e7; the tile's RTL is that of 1.0. Release 1.3 changes the top's RTL
again, for the cells goal (runs records `result-buffer` and
`top-control`). The tile outline that 52% utilization gives is:

| outline | size (um) | area (um2) |
|---|---|---|
| die | 122.688 x 125.28 | 15,370.4 |
| core | 122.688 x 120.96 | 14,840.3 |

## What is closed and what is open

Closed:
- The bench passes its runs on the RTL of both levels, and on the
  synthesized and routed top (signoff's gatesim, 24 runs), in both
  revisions. Mutants at the top: 28 of 30 in 1.3 (29 of 30 in 1.0 to 1.2),
  20 of 20 in control logic; at the tile 27 of 30 and 20 of 20. Coverage:
  100% of lines and branches at the tile, 100% of lines and 99.7% of
  branches at the top (the branch not taken is the reset synchronizer's
  `test_mode` bypass). The two survivors at the top are 1.0's (tile fill
  queue entry 2, equivalent) and the response queue's gate enable, proven
  equivalent (row `mutants:top_survivors`). The A1 configurations pass the same runs with the A1
  patches; CI runs their design, bench, coverage and mutants too.
- The bench of 1.2 (runs record `bench-1.2`): `stall_a1` opens each stall
  window on an offered beat, so its held fill passes at all 64 phases of the
  results on 1.1's RTL and on the 27,794-cell top of commit 8e87e34, where
  1.1's case failed at 16, and A0 fails it at every phase (`make
  phase-probe`). `fill_order` runs review row N2 in A0. Every run bounds each
  lane's outputs below the result buffer watermark, and `make bench-probe`
  shows the watermark never acting in them (row N6). The probe's own run
  `watermark` takes all four lanes to 16 output tiles and at most 88 words
  with `m_axis_tready` high, and the watermark holds them for 3 to 8 cycles
  each. A copy with the watermark at 30 over the 16-entry output-kind FIFO
  fails it (runs record `result-buffer`). `make requant-proofs` runs the
  requantizer's two SAT proofs, each seen to fail on a spoiled copy.
- Run `top-1.1`: `tsa_tile` and `tsa_tile_a1` give SIGNOFF PASS (29
  checks each) with the 1.1 top in their bench, and `tsa_top` gives SIGNOFF
  OPEN with 28 checks passed and only the cells goal open. The runs judged
  the outline goals of the tile and the top, the `[frozen]` tables of both
  A1 levels and the A1 tile's goals (2 of 400 cells added or moved, held
  fill 1.0 strip per cycle).
- The top's ECO stage is part of the chain (`make top-gds`): it repairs what
  the extracted route shows, routes only the nets it changed, and blocks
  every corner-spacing marker that a fresh check finds until the check is
  clean.
- Own checks in the release run: flat timing of both levels' routed
  netlists, the four-state runs, the scan shift runs with the kit's cell
  models and the floorplan and scan check pass on A0, and flat timing,
  four-state and scan shift on A1; each check's spoiled inputs are
  rejected.
- `make views` builds the hand-off views of each level and revision under
  `build/views` (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF with
  supply pins as `pg_pin`, each corner in a session of its own, SDC for each
  mode); the Liberty check reads every file back in OpenSTA and Yosys and
  rejects five spoiled copies. `doc/integration.rst` gives what chip
  integration needs.
- `make` decides reruns by the content of each stage's committed inputs
  (stamps under `build/stamps`), so a fresh checkout over an existing build
  folder reruns only what changed.
- `make signoff` runs a level's sign-off with `--release` when no row of
  `signoff/pending` names it, and its summary says which levels did.
- The tile's GDS of two builds differs in bytes only in the times of writing
  in its library and structure records (480 bytes; runs record
  `release-1.2`); `scripts/compare_builds.py` compares builds without them.

Open (`signoff/pending`):
- `mutants:top_survivors` (the project's own row): the top's mutation run
  leaves 2 of 30 alive against 1.2's 1; the new survivor is proven
  equivalent by `make queue-proofs` (runs record `top-control`).

Closed in release 1.3 (runs `top-1.3` and `release-1.3`):
- The top's own logic is 27,946 cells after synthesis, within the goal of
  28,000 (runs record `top-cells`).
- The port skew on `clk` is 22.3 ps at SS, within the aim of 25 ps. No
  change to the tree made it: the worst port register is now a fill-router
  port register 22 ps before the mean, where 1.1's was a command input
  register 26 ps after it, and the tree's alignment still lets a register
  group stand 15 ps past the 90th percentile, so the figure can come back.
- CI ends in 915 s from a fresh clone with the machine to itself, within
  the aim of 20 minutes (run `ci-1.3`), against 1,656 s in series for 1.2.

Known weaknesses:
- The top's own logic is still about twice the plan's 14,000 cells. What
  remains is mostly data path that the ports size: the fill ports' 512 bits
  with a five-way select each, eight requantizers, the packing slots and
  first words of the four result buffers, and the egress queue.
- The top still has 3,343 hold buffers, 1,344 of them on input paths and
  1,048 at the result buffers' inputs (run `top-1.3`). An input's launch
  counts from the early clock arrival of the register nearest the mean and
  its capture from the late arrival of its own register, with 5% OCV on each
  and no common path to credit, so at FF about 30 ps open between them
  before the 8 ps of uncertainty and the register's own offset from the
  mean. The earlier explanation here, that the clock reaches the registers
  450 ps after the port, was wrong: the budgets count from the mean
  register, not from the port.
- The result buffer watermark acts: four lanes that write in the same
  cycles outrun the egress with `m_axis_tready` high (specification, Result
  buffer bound), so 1.2's statement that it never acts was wrong. No run of
  the sign-off bench reaches it, so the sign-off mutants cannot catch a
  watermark above what the 16-entry output-kind FIFO holds. The bench
  probe's run `watermark` reaches 16 output tiles on every lane and rejects
  such a copy (review row P1); a bench run belongs to the next bench
  release.
- The bound of 16 output tiles and 96 words is proven on one lane in a free
  environment (`make bound-proofs`, runs record `result-buffer`), not on
  the whole top. Its one assumption is the lane command queue's own bound
  of eight, which stands for the sequencer's tracker. The copy with the
  watermark at 30 is rejected because the induction does not close, not by
  a trace (one needs about 195 cycles, and no search reached it in 20
  minutes). The proof is not in CI (about 4 minutes).
- The top's mutation run finds a survivor more than 1.2 (28 of 30): bit 2
  of a response-queue entry's offset forced to 0 in its gate enable. `make
  queue-proofs` proves that mutant equal to the original at the queue's
  outputs (runs record `top-control`), so no test can catch it.
- In `fill_order` (review row N2) the marked trials, whose unicast beat the
  bench checks to be taken in the cycle after the broadcast beat, all meet
  the target's `fill_ready` high. The low state (8 pairs, `make
  bench-probe`) is reached only in unmarked trials, where the model checks
  every strip and its order but the bench does not check the beat's cycle.
- The bench's result buffer bound is counted from the ports (a peak of 13
  against 2 inside the RTL), so it would fail only a design that came near
  the watermark; the inside count is `make bench-probe`'s, outside the
  bench.
- The A1 held-fill run counts each period's 64 stalled cycles from the first
  waiting beat and puts no bound on how long that beat may come after
  `m_axis_tready` falls.
- The A0 held-fill figure rests on the results' phase by one beat in six
  windows: 0.493 to 0.507 across 64 phases, 0.500 at the bench's (runs
  record `bench-1.2`). The run's bar is 0.45.
- The fourth entry of the tile fill queue (140 flops and a clock gate in the
  tile's synthesized netlist, with its select logic) is never used in either
  revision, because the `fill_ready` watermark stops the top at three strips
  in the queue (runs record `mutants-1`, review finding A1-R3). The tile is
  frozen in 1.1, so removing it belongs to a later tile revision.
- The static drop was judged with each tile's pin pieces tied together by
  the analysis, so a tile's own drop (0.51% in its own sign-off) adds to the
  top's figure; the two stay within the 3% of the specification.
- The timing views carry no OCV derate inside the tile (the writer ignores
  derates), so the top's SDC gives the tiles' clock pins 15 ps more hold
  uncertainty, and no setup margin stands in for the derate. The kit's
  extraction rules give one corner, so one SPEF stands for every corner.
- Global route's slew estimate ran about 20% below the extracted figure on
  the top's long high-fanout nets (run `top-views`); the ECO stage repairs
  what the extraction shows.
- The detailed router does not check corner spacing against wires that it
  holds as special wiring. The ECO stage's fresh check and blockages stand
  in, with at most three routes; a fourth would stop the stage.
- The tile's flow still runs `optimize_mirroring` after detailed placement
  and after its clock tree (the tile's scripts are frozen). The step visits
  tied candidates in an order that follows memory addresses, which made the
  top come out two ways (run `release-1.0`); the tile has come out the same
  in every build on record, but the cause is there.
- A tile mutant that takes the next command one cycle later (tile mutant
  23) survives: it changes no data, order, figure or stated bound, so the
  specification (Timing points) states the take cycle as free within them
  (runs record `bench-1.2`). Two other tile survivors, the fill queue's
  fourth entry and bit 2 of the command queue's `entry_fills_ahead`, are
  equivalent (runs record `mutants-1`).
- The SRAM timing views are typical only, so every SRAM figure rests on them
  with a 10% derate and is an estimate.
- CI runs no scan shift simulation; `make signoff` runs it.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog: `tile/`, `top/`, `lib/` (wrappers of SRAMs, clock gate, synchronizers) |
| `sim/` | simulation models of the two SRAMs and of the two kit cells that the RTL instantiates |
| `model/` | Python reference model and the generator of the bench's cases |
| `tb/` | top-level testbench, four-state and scan shift testbenches |
| `tests/cases/` | the bench's generated cases and the inputs that CI's own checks must reject |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `make` |
| `scripts/` | own checks: floorplan and scan, four-state and scan shift simulations, the bad-input driver, the bench and phase probes, and the build comparison |
| `formal/` | the requantizer's SAT proofs, with the 1.0 form and the exact rounding it is proven against, the response queue's equivalence proof for its surviving mutant, and the result buffer bound's proof on one lane |
| `signoff/` | sign-off configurations and the pending list; the `.limits.toml` files are the specification's |
| `eco/` | revision A1 as patches to the RTL and the bench, applied to a copy of the tree |
| `runs/` | run table, run records, pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff` on the RTL of both levels and of both A1 configurations
(lock, design, bench, coverage, mutants), the tile through global placement
with its constraint, macro and supply checks, `signoff --early` on the placed
tile and on the top's synthesized netlist, the floorplan and scan check
with its bad inputs, the bench probe with its spoiled inputs (`make
bench-probe`) and the requantizer and response queue proofs (`make
requant-proofs queue-proofs`).
The eleven steps run in three lanes side by side, on at most 15 cores. The
tile's lane builds the tile through global placement at its pinned 8
threads, and then the top's early sign-off on a synthesis against the placed
tile's views. A lane of 4 cores runs the sign-off of both levels' RTL and
the proofs, and then the checks on the placed tile. A lane of 3 cores runs
the two A1 configurations and the bench probe. `build/ci/steps.txt` lists
each step's verdict and time, and `build/ci/logs` keeps each step's output.

From a fresh clone of commit 3c7f263, with an empty HOME and the machine to
itself, CI ended `13 passed, 0 failed` in 915 s, within the aim of 20
minutes (run `ci-1.3`):

| lane | steps (s) | sum (s) |
|---|---|---|
| tile, 8 threads | tile-flow 441, top-early 245 | 686 |
| main, 4 cores | top-function 439, tile-function 185, requant-proofs 83, tile-early 64, tile-floorplan 4, bad-cases 69 | 844 |
| A1, 3 cores | a1-top-function 579, a1-tile-function 198, bench-probe 129 | 906 |

Run in series, 1.2's steps took 1,656 s from a fresh clone of 1ba3c60
(runs record `release-1.2`).

Outside CI, `make bound-proofs` proves the result buffer bound on one lane
of each form and rejects a copy with the watermark at 30 (about 4 minutes,
runs record `result-buffer`), and `make phase-probe` runs the A1 held-fill run at 64 phases of
its results on this commit, on release 1.1 and on the top RTL of commit
8e87e34 (about ten minutes; runs record `bench-1.2`).

The whole sign-off, outside CI, builds both levels of both revisions to GDS,
runs `signoff` on each and then the own checks, and lists each step's verdict
in `build/final_checks/summary.txt`:

    make signoff

Its steps run in lanes side by side (`scripts/whole_signoff.sh`): the tile;
then the top's build beside the tile's sign-off and the A1 tile; then both
top sign-offs beside flat timing, four-state, scan shift and the floorplan
check. The layout stages keep their pinned thread counts (8 for the tile, 12
for the top, 2 for the A1 stages), so the databases are those of a
step-by-step build. `make` decides reruns by the content of the committed
files each stage reads, so over an existing build folder only the stages
whose inputs changed run again; an empty build folder rebuilds everything
from synthesis. From a clean checkout of commit b5a3eab the
whole sequence took 1 h 46 min on the machine of that time (run `release-1.1`;
4 h 54 min for 1.2 on a slower machine shared with other runs, run
`release-1.2`; 4 h 9 min for 1.3 on this machine, run `release-1.3`, of
which the top's build took 2 h 17 min; 2 h 16 min for 1.0 in run
`release-1.0b`).

Its steps can also run alone, each from the checkpoint of the one before,
under `build/`:

    make tile                  # synthesis to GDS and the views for the top
    make top-gds               # the top to GDS through its ECO stage (7_eco), with clock reports and pictures
    signoff run signoff/tsa_tile.toml
    signoff run signoff/tsa_top.toml
    make top-flat              # flat timing of both netlists, both modes, SS and FF
    make scan-shift            # scan shift simulation, behavioural flops (fast)
    make scan-shift-kit        # the same with the kit's own cell models
    make four-state four-state-final
    make build/final_checks/floorplan_tsa_top.txt

`make top-bump-sources` writes the IR check's supply points into
`signoff/tsa_top.toml` from the top's power grid.

Revision A1 is built from a copy of the committed tree with every patch in
`eco/` applied (`build/a1/src`):

    make a1-src a1-lint a1-bench a1-synth
    make tile-a1               # the ECO on the routed A0 tile, its GDS and views
    make tile-a1-signoff       # signoff on tsa_tile_a1, from the copy's root
    make top-a1                # the routed A0 top with the A1 tile, extracted and streamed
    make top-a1-signoff        # signoff on tsa_top_a1, from the copy's root, after tile-a1-signoff
    make top-a1-checks         # flat timing, scan shift and four-state on the A1 netlists

The hand-off views of each level and revision go to `build/views` (run
without -j, since each session takes two threads):

    make views
