# Mackenzie-TSA

Mackenzie-TSA is the INT8 training engine of an edge SoC, built in ASAP7 for
1.0 GHz. Four copies of a hardened tile (`tsa_tile`) stand around a spine of
top logic (`tsa_top`). Each tile holds three operand buffers of four 256x32
SRAM banks in an interleaved layout, so that operands are read by rows or by
columns without a transpose pass, and a 3x8 output-stationary array of INT8
multipliers with INT32 accumulators. The top holds the command sequencer,
256-bit AXI4-Stream ingress and egress, a split-K reduction with power-of-two
requantization, four 256x128 result buffers and APB registers, 52 SRAMs in
all. Revision A1 lets the operand buffers take a fill in every cycle while
egress backpressure holds the arrays; it is made on the routed A0 tile, and
both revisions are delivered.

<img src="runs/pictures/tsa_top_split_step.png" width="450" alt="routed top of the 1.5 build">

The routed top of the 1.5 build (run `split-step`): the lower tiles are
flipped so that all four face the spine, the result buffers stand at the
east end, and the monitor keep-out sits between `u_tile0` and `u_tile1`.

## Releases

| release | commit | run of `make signoff` | outcome |
|---|---|---|---|
| 1.0 | 43279a4 | `release-1.0b` | SIGNOFF PASS at all four levels, without `--release` |
| 1.1 | b5a3eab | `release-1.1` | SIGNOFF PASS with `--release` at `tsa_tile`, `tsa_tile_a1`, `tsa_top_a1`; `tsa_top` OPEN on its cells goal |
| 1.2 | 1ba3c60 | `release-1.2` | as 1.1 (the bench changed, not the design) |
| 1.3 | 3c7f263 | `release-1.3` | SIGNOFF PASS at `tsa_tile`, `tsa_tile_a1`, `tsa_top` and `tsa_top_a1`, all with `--release` |
| 1.4 | d9e9bf5 | `release-1.4` | SIGNOFF PASS at all four levels with `--release`; four of the project's own targets missed (Open) |
| 1.5 | 40f61db | `release-1.5` | SIGNOFF PASS at all four levels with `--release`; split-K tiles out of step no longer hold one another; four own targets missed (Open) |

The top's SDC of releases 1.0 to 1.5 gives the tiles' clock pins a hold
uncertainty alone, so their setup checks at the tiles' inputs carry none of
the specification's 30 ps; commit c570948 gives the pins both values, and
the top built on it is signed off below (run `tile-pin-uncertainty`; no
release has been made of it).

Each release stays buildable from its commit with the lock beside it and
`make signoff`. What each release changed, and the earlier figures, are in
runs record `history` and the release records in `runs/`.

## Targets

Figures of 1.3 are from run `top-1.3` (commit 486ddcc), whose 44 stage files run `release-1.3`
(commit 3c7f263) built again byte for byte, and of 1.4 from runs `tile-1.4`
(commit 9905df5, rebuilt with equal figures and signed off again on commit
41e9e9a) and `egress-select` (the top on commit f0de96f, its ECO stage on
2c33f38, flat timing on 32ae54e) with their sign-off runs, whose 44 stage
files run `release-1.4` (commit d9e9bf5) built again byte for byte, and of
1.5 from run `split-step` (the top on commit 66340c4 on the 1.4 tile) with
its sign-off runs, whose 44 stage files run `release-1.5` (commit 40f61db)
built again byte for byte. The last column is the top built on commit
c570948, with 30 ps of setup uncertainty at the tiles' clock pins, and the
ECO stage of commit 82644ab, on the 1.4 tile built and signed off again (run
`tile-pin-uncertainty`); no release has been made of it. The figures of 1.0
and the releases before 1.3 are in runs record `history`. Slacks are at SS
(0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, which the
columns of 1.3 to 1.5 leave out at the tiles' inputs; hold is at FF. A0 and A1 share a figure
unless the cell gives both.

| target | specification | 1.3 (run `top-1.3`, 486ddcc; equal in `release-1.3`, 3c7f263) | 1.4 (runs `tile-1.4`, 9905df5, and `egress-select`, f0de96f with ECO stage on 2c33f38; equal in `release-1.4`, d9e9bf5) | 1.5 (run `split-step`, 66340c4; equal in `release-1.5`, 40f61db) | after 1.5 (run `tile-pin-uncertainty`, c570948 with the ECO stage of 82644ab) |
|---|---|---|---|---| --- |
| tile setup SS, hold FF | slack >= 0 at 1.0 GHz | +34.2 ps, +9.9 ps (the 1.0 tile) | +33.0 ps, +6.3 ps (A1 +4.5 ps) | the 1.4 tile, signed off again | the 1.4 tile, signed off again |
| top setup SS, hold FF | slack >= 0 at 1.0 GHz | +7.8 ps, +6.2 ps | +16.0 ps, +5.6 ps, A0 and A1 | +13.1 ps, +4.3 ps, A0 and A1 | +7.3 ps, +4.2 ps, A0 and A1, with 30 ps setup uncertainty at the tiles' inputs |
| flat timing, both levels | slack >= 0, func and shift | +10.0 ps, +6.2 ps | +16.0 ps, +3.9 ps (A1 +4.0 ps) | +6.9 ps, +1.7 ps (A1 +8.1 ps, +1.6 ps) | +7.3 ps, +4.2 ps, A0 and A1 |
| top clock | slew 60 ps (TT), port skew 50 ps | port skew 22.3 ps | slew 25.9 ps, port skew 20.4 ps | slew 23.1 ps, port skew 20.2 ps | slew 23.1 ps, port skew 21.4 ps |
| throughput | 96 MACs per cycle | 96 | 96 with the stream in step, also with requantized outputs (run `result-lookup`, 53aabf9); split-K after a short MATMUL on some tiles 92.4 (266 cycles apart) | 96; split-K behind a short MATMUL on some tiles 256 cycles apart from the second completion; a table write costs at most 6 cycles in run `split_step` (bound 10, 17 with split-K) | the same |
| fill rate in stalls | A0 0.5, A1 1.0 strip per cycle | 0.50, 1.0 | 0.50, 1.0 | 0.50, 1.0 | 0.50, 1.0 |
| scatter fill | ingress at full rate | 1.00 beat per cycle | 1.00 beat per cycle | 1.00 beat per cycle | 1.00 beat per cycle |
| static IR drop | tile 1%, top 2% | 0.51%; VDD 1.39%, VSS 1.24% | 0.51%; VDD 1.21%, VSS 1.07% | 0.51%; VDD 1.27%, VSS 1.07% | 0.51%; VDD 1.21%, VSS 1.07% |
| power on the workload (TT) | no higher than 1.3 | tile 65.4 mW, all 300.3 mW (top's own 38.7) | missed: tile 65.62 mW, all 301.33 mW | missed: tile 65.62 mW, all 301.71 mW | missed: tile 65.62 mW, all 301.77 mW |
| A1 tile change | at most 400 cells added or moved; metal only in 1.4 | 2 cells, 3 nets | 0 cells, 4 nets, base layers equal | the 1.4 tile | the 1.4 tile |
| DRC, LVS | clean | clean | clean | clean | clean |
| four-state, scan shift | no unknown control output; every chain shifts | met, A0 and A1 | met, A0 and A1 | met, A0 and A1 | met, A0 and A1 |
| tile outline, utilization | at most 15,371 um2, 52%, aspect at most 1.3 | 15,370.4 um2, 51.9%, 1.01 | 15,181 um2, 51.9%, 1.03 | the same | the same |
| top outline | no larger than 1.0 (96,299.6 um2) | 96,299.6 um2 | 95,417.0 um2 | 95,417.0 um2 | 95,417.0 um2 |
| routing layers, channels | tile M1 to M6; top to M7; channels at most 12 um | met; 9.936 um | met; 10.008 um | the same | the same |
| SLVT share | at most 25% | 0% | 0% | 0% | 0% |
| tile's own cells after synthesis | about 27,000 | 25,935 (A1 25,691) | 25,366 (A1 25,309) | the same | the same |
| top's own cells after synthesis | at most 28,000 (goal) | 27,946 | 25,635 | 27,082 | 27,082 |
| top placed cells, hold buffers | fewer than 1.0 (40,263, 3,601) | 33,432, 3,343 | 32,182; missed: 4,021 (counted in the database) | 35,263; missed: 5,541 (counted in the database) | 35,300; missed: 5,580 (counted in the database) |
| mutants, tile and top | sign-off's bars | 27 of 30 and 28 of 30 | 27 of 30 and 29 of 30 | 27 of 30 and 29 of 30 | 27 of 30 and 29 of 30 |
| coverage, tile and top | sign-off's bars | 100% lines and branches; 100% and 99.7% | the same | the same | the same |
| CI from a fresh clone | within 20 minutes | 915 s (run `ci-1.3`) | 549 s to 640 s (run `ci-1.4b`) | 593 s on 66340c4, 522 s on 34fe293 (run record `split-step`) | 1,096 s on 82644ab (run record `tile-pin-uncertainty`) |

## Open

- The top built on commit c570948, whose SDC gives the tiles' clock pins
  30 ps of setup uncertainty beside their 23 ps of hold, with the ECO stage
  of commit 82644ab, gives SIGNOFF PASS at `tsa_top` and `tsa_top_a1` with
  `--release`, and so do the tile and the A1 tile, built again in the same
  run (run `tile-pin-uncertainty`). No release has been made of it; release 1.5
  checks setup at the tiles' inputs without uncertainty.
- Release 1.5 gives SIGNOFF PASS at all four levels with `--release` (run
  `release-1.5`), with the four misses below open. Its top has lane queues
  of seven beats, so that split-K tiles that run out of step no longer hold
  one another in turn, and is laid out again on the 1.4 tile (run
  `split-step`).
- Release 1.4 (run `release-1.4`) respun the tile with a three-entry fill
  queue, two-bit wait counts and 300 spare cells, and its A1 is a change to
  metal and vias only (one spare AND2, four nets, no cell added, moved or
  resized). Its top completes split-K MATMULs whose tiles start out of step
  266 cycles apart (92.4 MACs per cycle), and a shift table write can cost
  its stream 40 to 170 cycles.
- `power:tile_workload`: the 1.4 tile draws 65.62 mW on the workload
  against 65.40 mW in 1.3; the 30 spare flops on the ungated clock tree add
  0.14 mW of clock power (run `tile-1.4`).
- `mutants:tile_control`: the 1.4 tile's mutation run catches 17 of 20 in
  control logic against 20 of 20; the locked bench has no waiting MATMUL
  that reads a strip still in the fill queue, and `make bench-probe`'s run
  `fill_wait` catches the survivors (runs record `tile-mutants-1.4`).
- `hold:top_buffers`: the top holds 5,580 hold buffers after run
  `tile-pin-uncertainty` (5,541 in 1.5, 4,021 in 1.4) against 3,601 in
  1.0. The 1.4 top's spare flops stretched the free-running clock tree and
  cost about 300 of them (runs `top-1.4` and `egress-select`). The rise
  since 1.4 came with the lane queues' 780 more flops, which take the
  tiles' drain pins, and 6 more come from the ECO stage's hold margin on
  the clk inputs; the rest was not traced.
- `power:top_workload`: all levels draw 301.77 mW on the workload after run
  `tile-pin-uncertainty` (301.71 mW in 1.5, 301.33 mW in 1.4) against
  300.3 mW in 1.3, mostly the tiles' rise.

## Known weaknesses

- The top's own logic is about twice the plan's 14,000 cells, mostly data
  path that the ports size (runs record `top-cells`).
- The top's worst setup paths run through the requantizers into the result
  buffers' packing slots (+7.3 ps after run `tile-pin-uncertainty`), and its
  worst flat hold path is 4.2 ps. Slack on the top has moved by up to 38 ps
  between global and detailed route (runs `top-1.4` and `egress-select`).
- The top has 5,580 hold buffers, most on input paths, on the drain pins'
  fan-out to the lane queues and at the result buffers' inputs, where launch
  and capture count from different registers with no common path (runs
  records `top-1.3`, `egress-select`, `split-step` and
  `tile-pin-uncertainty`).
- Flat timing counts the port budgets from the mean clock arrival over
  every register of the flat netlist, which at FF lay 9.7 ps before the
  views' mean over the top's own registers (run `tile-pin-uncertainty`).
  Only the ECO stage's 10 ps margin on the clk inputs' hold covers that gap;
  the earlier stages repair against the views alone.
- The flat timing steps of `make signoff` (`make top-flat`,
  `make top-a1-flat`) write their reports without judging the slack, so a
  negative slack there does not fail the step; the flat figures in Targets
  are read from the reports.
- No run of the sign-off bench reaches the result buffer watermark; the bench
  probe's run `watermark` does (review row P1).
- The result buffer bound is proven on one lane, not the whole top, and the
  copy with the watermark at 30 fails only by an undecided induction, not by
  a trace (`make bound-proofs`, about 4 minutes, not in CI).
- Port skew on `clk` (21.4 ps after run `tile-pin-uncertainty`, 37.2 ps in
  run `top-1.4`, at most 50) can grow again, since the tree's alignment lets a register group stand 15 ps past
  the 90th percentile.
- A tile mutant that takes the next command a cycle later survives; the
  specification (Timing points) leaves that cycle free.
- The 1.4 tile's clock skew rose from 34.2 to 50.7 ps, since the spare
  flops arrive late on their leaves (run `tile-1.4`).
- The fill queue proof leaves the tile command queue out,
  so the two-bit wait counts rest on the derivation and the bench.
- The A1 held-fill run puts no bound on how long the first waiting beat may
  come after `m_axis_tready` falls, and the A0 figure rests on the results'
  phase (0.493 to 0.507 over 64 phases).
- Timing views carry no OCV derate inside the tile, so the top gives the
  tiles' clock pins 15 ps more hold uncertainty, and the same 30 ps of
  setup uncertainty as every other endpoint; one SPEF stands for every
  corner.
- The detailed router does not check corner spacing against wires it holds
  as special wiring; the ECO stages' fresh check and blockages stand in.
- The SRAM views are typical only, with a 10% derate, so every SRAM figure is
  an estimate.
- CI runs no scan shift simulation; `make signoff` does.
- The shift waits, tile holds and stream costs after a table write, and the
  return to step of split-K tiles (specification, Result path; interface
  note, Hold and Throughput), rest on a derivation from the lookup rule and
  the lane queue, not on a formal proof. The bench probe's run `split_step`
  exercises them at eight write positions and four ways into split-K, and
  the most a write cost there is 6 cycles against the bound of 10 (17 with
  split-K), so the split-K allowance and the 11-cycle hold of a tile that ran
  ahead are never reached. Split-K lanes 1 to 3 still ask for shifts that
  their beats do not use.
- No core reset of the sign-off bench finds a last-strip read in a tile's
  last array stage, and the one that finds the egress spare read pointer at
  entry 1 (run `core_reset`) is followed by no beat through the spare
  entries, so a copy that keeps either through a reset passes the bench. The
  bench probe's run `reset_state` reaches both (8 and 6 resets) and rejects
  both copies. Which state a reset finds depends on exact cycles, so the run
  fails on its counts, not silently, if a timing change moves them.
- A core reset pulse that spans no rising edge of `clk` can leave a drain
  beat from before the reset in a result lane; the interface note forbids
  such a pulse rather than the design tolerating it.
- The sign-off bench expects `apb_pslverr` only within 4 `pclk` cycles after
  `rst_n` rises, while the interface note now also allows it shortly after
  `rst_n` falls and after `presetn` rises; the bench tests neither window.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog: `tile/`, `top/`, `lib/` |
| `sim/`, `model/`, `tb/` | simulation models, the Python reference model and case generator, the testbenches |
| `tests/cases/` | the bench's cases and the inputs that the own checks must reject |
| `constraints/`, `flow/` | SDC by level and mode; Yosys and OpenROAD scripts, one a stage, driven by `make` |
| `scripts/`, `formal/` | own checks and probes; SAT and induction proofs |
| `signoff/` | sign-off configurations and the pending list; the `.limits.toml` files are the specification's |
| `eco/` | revision A1 as patches to the RTL and the bench |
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
tile and on the top's synthesized netlist, the check that the worst setup
and hold checks at the tiles' inputs carry the specification's uncertainty
on that netlist, with its bad input, the floorplan and scan check
with its bad inputs, the bench probe with its spoiled inputs (`make
bench-probe`) and the requantizer, response queue and fill queue proofs
(`make requant-proofs queue-proofs fill-proofs`).
The twelve steps run in three lanes side by side, on at most 15 cores. The
tile's lane builds the tile through global placement at its pinned 8
threads, and then the top's early sign-off and the uncertainty check on a
synthesis against the placed tile's views. A lane of 4 cores runs the sign-off of both levels' RTL and
the proofs, and then the checks on the placed tile. A lane of 3 cores runs
the two A1 configurations and the bench probe. `build/ci/steps.txt` lists
each step's verdict and time, and `build/ci/logs` keeps each step's output.

From a fresh clone of commit 82644ab, with an empty HOME and the A1 top's
flat timing and scan shift and the hand-off views (3 to 5 threads) running
beside it, CI ended `14 passed, 0 failed` in 1,096 s, within the aim of 20
minutes (run record `tile-pin-uncertainty`). The A1 lane is the longest:
the bench probe took 391 s with the run `reset_state` and its two spoiled
copies, against 148 s to 155 s before them (run record `split-step`).

| lane | steps (s) | sum (s) |
|---|---|---|
| tile, 8 threads | tile-flow 360, top-early 185, top-uncertainty 35 | 580 |
| main, 4 cores | top-function 368, tile-function 190, requant-proofs (with fill-proofs) 56, tile-early 56, tile-floorplan 5, bad-cases 122 | 797 |
| A1, 3 cores | a1-top-function 469, a1-tile-function 230, bench-probe 391 | 1,090 |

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
which the top's build took 2 h 17 min; 2 h 0 min for 1.5, run
`release-1.5`; 2 h 16 min for 1.0 in run `release-1.0b`).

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
