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

**Release 1.0 (tag `v1.0`, commit 43279a4): both levels of both revisions
are signed off.** One run of `make signoff` from a clean checkout of
43279a4 with an empty build folder (run `release-1.0b`, 2 h 16 min on this
machine) gave SIGNOFF PASS at `tsa_tile`, `tsa_tile_a1`, `tsa_top` and
`tsa_top_a1`, and every own check passed: flat timing, four-state and scan
shift on both revisions, the floorplan and scan check at both levels, and
`make views`. Its top came out byte for byte as the build it was recorded
from (run `top-repeat`), now that the top is built without the mirroring
step that made the first release run (`release-1.0`) fail `record`.

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts.
The runs are recorded in `runs/`; the weaknesses that are known are listed
below.

![routed top](runs/pictures/tsa_top_repeat.png)

The routed top (`6_final`, before its ECO stage added nine buffers) of run
`top-repeat`. The lower tiles are flipped about the horizontal axis so that
all four face the spine, the result buffers stand in two pairs at the east
end, and the keep-out sits in the channel between `u_tile0` and `u_tile1`.

## Targets and results

Figures are from the release run of `make signoff` (run `release-1.0b`,
commit 43279a4), which built both levels of both revisions from an
empty build folder, unless the row names another run. Slacks are at SS
(0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty; hold is at FF
with 8 ps of uncertainty (23 ps at the tiles' clock pins in the top's SDC).

| target | specification | A0 | A1 | run, commit |
|---|---|---|---|---|
| tile setup, SS | slack >= 0 at 1.0 GHz | +34.2 ps | +34.2 ps | `release-1.0b` at 43279a4 |
| tile hold, FF | slack >= 0 | +9.9 ps | +9.9 ps | `release-1.0b` at 43279a4 |
| top setup, SS | slack >= 0 at 1.0 GHz | +31.7 ps | +31.7 ps | `release-1.0b` at 43279a4 |
| top hold, FF | slack >= 0 | +8.0 ps | +8.0 ps | `release-1.0b` at 43279a4 |
| flat timing, both levels' routed netlists and parasitics | slack >= 0 | setup +31.3 ps (SS); hold +8.0 ps (FF), func and shift | setup +31.3 ps (SS); hold +8.0 ps (FF), func and shift | `release-1.0b` at 43279a4 |
| clock, tile | insertion about 250 ps | latency 230 ps, skew 34.2 ps, port skew 17.6 ps | the same tree | `release-1.0b` at 43279a4 |
| clock, top | slew 60 ps (TT), port skew 50 ps on `clk` | latency 451 ps, skew 67.8 ps, port skew 36.6 ps, slew 36.5 ps | the same | `release-1.0b` at 43279a4 |
| throughput | 96 MACs per cycle (three array rows) | 96 | 96 | bench `workload`, `release-1.0b` at 43279a4 |
| fill rate in stalls | A0 one strip every other cycle; A1 one strip per cycle | 0.50 strip per cycle | 1.0 strip per cycle | benches `stall` and `stall_a1`, `release-1.0b` at 43279a4 |
| scatter fill to four tiles | ingress at full rate | 1.00 beat per cycle | 1.00 beat per cycle | bench `fills`, `release-1.0b` at 43279a4 |
| tile static IR drop | 1% (of the 3% total) | 0.51% | 0.51% | `release-1.0b` at 43279a4 |
| top static IR drop | 2% | VDD 1.39% (9.72 mV), VSS 1.24% (8.64 mV) | the same | `release-1.0b` at 43279a4 |
| power on the workload (TT) | | tile 65.5 mW; top with four tiles 302.1 mW | the same | `release-1.0b` at 43279a4 |
| A1 tile ECO | at most 400 cells added or moved; pins, clock tree and grid kept | | 2 of 400 (one AND2 and a renamed register), 3 nets rerouted | `release-1.0b` at 43279a4; nets: `tile-a1-eco` at 0bfaf5d (rebuilt at 122d268) |
| DRC, LVS | clean | no judged marker at either level (top: 198 of 990 windows), LVS clean | the same | `release-1.0b` at 43279a4 |
| control outputs after reset (four-state) | none unknown | none, RTL and routed netlists | none, A1 RTL and routed netlists | `release-1.0b` at 43279a4 |
| scan chains | 4 a tile; top chains through the tiles, and a `pclk` chain | every chain shifts with the kit's cell models, 20,585 scan flops | the same, 20,585 scan flops | `release-1.0b` at 43279a4 |
| tile utilization, aspect | 52%, at most 1.3 | 51.9% at the floorplan (54.3% routed), 1.01 | the same outline | `tile-place` at 6f1acc2, `tile-route` at fc84bf5 (signoff at bc12c28) |
| tile outline (die) | at most 15,371 um2 | 15,370.4 um2 (122.688 x 125.28 um) | the same | `release-1.0b` at 43279a4 |
| routing layers | tile M1 to M6, pins on the spine edge; top signals to M7 | tile M1 to M6, 251 pins on the south edge; top M1 to M7 | the same | `release-1.0b` at 43279a4 (floorplan check) |
| top channels, keep-out | at most 12 um, 20 x 20 um | 9.936 um, 20 x 20 um clear | the same | `release-1.0b` at 43279a4 (floorplan check) |
| SLVT share | at most 25% | 0% at both levels | 0% | `release-1.0b` at 43279a4 |
| cells | tile about 27,000; top's own about 14,000 | tile 25,935 and top 34,607 after synthesis (reasons in the specification, Top size); 40,263 placed at the top; 129,437 at both levels | tile 25,691 after A1 synthesis; 128,441 at both levels | `release-1.0b` at 43279a4 |

## RTL freeze

The RTL is frozen at commit bddd21e ("Register the shift-table lookup index
in the result path"). From here an RTL change needs a reason from a report, a
review or a failing test; none was needed by the top's runs. The tile outline
that 52% utilization gives is:

| outline | size (um) | area (um2) |
|---|---|---|
| die | 122.688 x 125.28 | 15,370.4 |
| core | 122.688 x 120.96 | 14,840.3 |

## What is closed and what is open

Closed:
- The bench passes its eleven runs on the RTL of both levels, and on the
  synthesized and routed top (signoff's gatesim, 22 runs). Mutants: 29 of 30
  at the top and 27 of 30 at the tile, 20 of 20 in control logic at both.
  Coverage: 100% of lines and branches at the tile, 100% and 99.7% at the
  top. The A1 configurations pass the same runs with the A1 patches; CI runs
  their design, bench, coverage and mutants too.
- `tsa_tile`, `tsa_tile_a1`, `tsa_top` and `tsa_top_a1` give SIGNOFF PASS
  in one release run (`release-1.0b`), each with its `record` met.
  The runs judged the outline goal of the tile, the `[frozen]` tables of
  both A1 levels (ports, pins, pin order, outline, clock tree, and at the
  top the netlist, placement and base layers, all unchanged) and the A1
  tile's goals (2 of 400 cells added or moved, held fill 1.0 strip per
  cycle).
- The top's ECO stage is part of the chain (`make top-gds`): it repairs what
  the extracted route shows (four slew and five hold buffers in run
  `top-repeat`), routes only the nets it changed, and blocks every
  corner-spacing marker that a fresh check finds until the check is clean.
- Own checks in the release run (`release-1.0b`): flat timing of both levels' routed
  netlists, the four-state runs, the scan shift runs with the kit's cell
  models and the floorplan and scan check pass on A0, and flat timing,
  four-state and scan shift on A1; each check's spoiled inputs are
  rejected. The floorplan check now reads the routed wiring as well, so a
  signal wire above the top layer set by `MAX_ROUTING_LAYER` fails it.
- `make views` builds the hand-off views of each level and revision under
  `build/views` (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF with
  supply pins as `pg_pin`, each corner in a session of its own, SDC for each
  mode); the Liberty check reads every file back in OpenSTA and Yosys and
  rejects five spoiled copies. `doc/integration.rst` gives what chip
  integration needs.
- `make` decides reruns by the content of each stage's committed inputs
  (stamps under `build/stamps`), so a fresh checkout over an existing build
  folder reruns only what changed.

Open: nothing; `signoff/pending` is empty.

Known weaknesses:
- The top's own logic is 34,607 cells against the plan's 14,000 (reasons in
  the specification, Top size). Detailed route of the top took 37 minutes
  on 12 threads in run `release-1.0b`, and global route with its repairs 22.
- The static drop was judged with each tile's pin pieces tied together by
  the analysis, so a tile's own drop (0.51% in its own sign-off) adds to the
  top's figure; the two stay within the 3% of the specification.
- The timing views carry no OCV derate inside the tile (the writer ignores
  derates), so the top's SDC gives the tiles' clock pins 15 ps more hold
  uncertainty, and no setup margin stands in for the derate. The kit's
  extraction rules give one corner, so one SPEF stands for every corner.
- Global route's slew estimate ran about 20% below the extracted figure on
  the top's long high-fanout nets (271 ps against 337 ps on one 89-load net
  in run `top-views`); the ECO stage repairs what the extraction shows.
- The detailed router does not check corner spacing against wires that it
  holds as special wiring. The ECO stage's fresh check and blockages stand
  in, with at most three routes; a fourth would stop the stage.
- The tile's flow still runs `optimize_mirroring` after detailed placement
  and after its clock tree (revision A0's scripts are frozen). The step
  visits tied candidates in an order that follows memory addresses, which
  made the top come out two ways (run `release-1.0`); the tile has come out
  the same in every build on record (run `release-1.0b` gave the same
  routed database again), and three repeats of both its stages in run
  `top-repeat` matched the build, but the cause is there. The top
  is built without the step, at a cost of about 0.7% of placed wire length.
- The fourth entry of the tile fill queue is never used in either revision,
  because the `fill_ready` watermark stops the top at three strips in the
  queue (runs record `mutants-1`, review finding A1-R3).
- A tile mutant that takes the next command one cycle later survives; it
  changes no data, order or stated bound. Three other survivors are
  equivalent (runs record `mutants-1`).
- The SRAM timing views are typical only, so every SRAM figure rests on them
  with a 10% derate and is an estimate.
- CI runs no scan shift simulation; `make signoff` runs it.
- The top's port skew on `clk` is 36.6 ps at SS against 50 since the top is
  built without the mirroring step (16.1 ps before): one fill-router
  register is clocked 37 ps ahead of the mean (run `top-repeat`).
- No sign-off run used `--release`.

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
| `scripts/` | own checks: floorplan and scan, four-state and scan shift simulations, and the bad-input driver |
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
tile and on the top's synthesized netlist, and the floorplan and scan check
with its bad inputs. From a fresh clone of commit 02389b4, with an
empty HOME, it took 620 s alone on this machine and ended `11 passed,
0 failed`.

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
from synthesis. From a clean checkout of commit 43279a4 the
whole sequence took 2 h 16 min on this machine (run `release-1.0b`).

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
