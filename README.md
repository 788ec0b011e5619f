# Mackenzie-TSA

Mackenzie-TSA is the INT8 training engine of an edge SoC, built in ASAP7 for
1.0 GHz. Four copies of a hardened tile (`tsa_tile`) stand around a spine of
top logic (`tsa_top`). Each tile holds three operand buffers of four 256x32
SRAM banks in an interleaved layout, so that operands can be read by rows or
by columns without a transpose pass, and a 3x8 output-stationary array of
INT8 multipliers with INT32 accumulators. The top holds the command
sequencer, 256-bit AXI4-Stream ingress and egress, a split-K reduction with
power-of-two requantization, four 256x128 result buffers and APB registers.
The design has 52 SRAMs.

![routed tile](runs/pictures/tsa_tile_route.png)

The picture is the routed tile of run `tile-route`: the W banks at the west
edge and the A and G banks along the north edge face the array, and every pin
is on the spine edge at the bottom.

**The tile is signed off** (SIGNOFF PASS, run `tile-route`, second pass, at
commit bc12c28). **The top is not signed off.** It is routed, streamed to GDS
and judged by a whole `signoff` run (run `top-route`): SIGNOFF OPEN, 24 checks
passed, open on IR drop, hold at its ports, one slew and one clock-slew miss,
the throughput goal and the record row that only a passing run writes.
Revision A1 is not started.

![routed top](runs/pictures/tsa_top_route.png)

The routed top of run `top-route`: the lower tiles are flipped about the
horizontal axis so that all four face the spine, the result buffers stand in
two pairs at the east end, and the keep-out sits in the channel between
`u_tile0` and `u_tile1`.

## Targets and results

Figures are from the runs named (records in `runs/`), with the commit of the
flow that made them and of the sign-off run that judged them.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tile setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +34.2 ps (extracted, propagated clock) | `tile-route`, second pass | fc84bf5, signoff at bc12c28 |
| tile hold at FF, 8 ps uncertainty | slack >= 0 | +9.9 ps | `tile-route`, second pass | fc84bf5, signoff at bc12c28 |
| top setup at SS | slack >= 0 at 1.0 GHz | +30.8 ps | `top-route` | b07df1a, signoff at f9b615c |
| top hold | slack >= 0 | -11.2 ps at SS (11 port paths), -5.7 ps at FF (35) | `top-route` | b07df1a, signoff at f9b615c |
| flat timing, both levels | slack >= 0 | setup +18.8 ps (SS), hold +4.7 ps (SS) and -1.3 ps (FF) | `top-route` | b07df1a |
| clock insertion, skew | about 250 ps in the tile | tile 248 ps, 37 ps; top 487 ps, 76 ps, tiles' registers within 2.5 ps of the top's flops | `tile-route`, `top-route` | fc84bf5; b07df1a |
| throughput | 128 MACs per cycle | 96 (three array rows) | bench `workload` in the sign-off run of `top-route` | f9b615c |
| tile utilization, aspect | 52%, at most 1.3 | 51.9% at the floorplan (54.3% routed, with taps), 1.01 | `tile-place`, `tile-route` | 6f1acc2; fc84bf5 |
| tile routing layers, pins | M1 to M6, spine edge | M2 to M6, all 251 pins on the south edge | `tile-route` | fc84bf5 |
| top routing layers | signals to M7, M8 and M9 power | M2 to M7, 0 router markers | `top-route` | b07df1a |
| tile static IR drop | 1% (of the 3% total) | 0.51% | `tile-route`, second pass | signoff at bc12c28 |
| top static IR drop | 2% | 2.86% VDD, 5.94% VSS | `top-route` | signoff at f9b615c |
| top channels, keep-out | at most 12 um, 20 x 20 um | 9.94 um, 20 x 20 um clear of cells, M2 to M7 blocked | `top-route` | b07df1a |
| SLVT share | at most 25% | 0% at both levels | `tile-route`, `top-route` | fc84bf5; b07df1a |
| tile cells | about 27,000 | 25,935 after synthesis | `tile-route` (synthesis) | RTL at bddd21e |
| top's own cells | about 14,000 | 34,607 after synthesis | `top-route` (synthesis) | RTL at bddd21e |
| power on the workload (TT) |  | 302 mW with the four tiles | `top-route` | signoff at f9b615c |
| fill rate in stalls, A0 | one strip every other cycle | 0.50 strip per cycle | bench `stall` in the sign-off run of `top-route` | f9b615c |
| fill rate in stalls, A1 | one strip per cycle | not built |  |  |
| scatter fill to four tiles | ingress at full rate | 1.00 beat per cycle | bench `fills` in the sign-off run of `top-route` | f9b615c |
| tile DRC, LVS | clean | clean (0 markers beyond a stock block's) | `tile-route`, second pass | signoff at bc12c28 |
| top DRC, LVS | clean | no marker beyond a stock block's (198 of 990 windows), LVS clean (traced to the cells' and tile's pins) | `top-route` | signoff at f9b615c |
| scan chains | 4 a tile, top chains through the tiles and a `pclk` chain | every chain shifts in simulation, 20,585 scan flops | `top-route` (`make scan-shift`) | b07df1a |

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
  top.
- `signoff run signoff/tsa_tile.toml` gives SIGNOFF PASS: 28 checks passed,
  6 not applicable (run `tile-route`, second pass, commit bc12c28).
- The top is routed with no router marker, streamed to GDS with the tile's
  layout, and equivalent to its RTL and to its synthesized netlist (signoff's
  rtl and equiv, functional mode, with the tiles' scan inputs held at 0).
- Own checks on the routed levels: floorplan and scan targets (all pass at
  both levels), the scan shift simulation (every chain at both levels), flat
  timing and the clock reports.

Open, each listed in `signoff/pending` with its figure:
- Throughput: three array rows give 96 MACs per cycle against 128. The first
  synthesis put four rows 19% to 31% above the cell estimate, so the plan's
  rule took three (runs record `synth-rows`).
- Top hold: 11 port paths miss by up to 11.2 ps at SS and 35 by up to 5.7 ps
  at FF, and one output net's buffer sees 378 ps of slew against 320. The ECO
  stage (`make top-eco`) inserts 17 hold buffers and 8 repeaters for them, but
  its detailed route stopped on a pin without an access point, so the signed
  database is the one before it. The stage now routes such a pin's net again
  and retries. In a second run the same pin stopped the router after 57
  minutes, the retry routed its net again and restarted the router, and the
  run was stopped there, unfinished, at the end of the session.
- Top IR drop: 2.86% on VDD and 5.94% on VSS against 2%, with the supplies fed
  at assumed bumps, one a rail every 43.2 um.
- One clock pin of the top sees 69.9 ps of slew at TT against 60.
- The four-state simulation of the routed netlists fails: `scan_out` is
  unknown after reset in 12,784 samples, because each chain ends on a data
  register without reset. No other output was unknown.
- Revision A1 (an ECO on the routed A0 tile), `tsa_tile_a1` and `tsa_top_a1`.

Known weaknesses:
- The top's own logic is 34,607 cells against the plan's 14,000. The fill
  router holds a broadcast beat once per tile (2,164 flops) and the result
  buffers' staging takes 2,022. Most of the top's cells sit in the spine,
  where the first detailed-route pass left 12,094 markers.
- The fourth entry of the tile fill queue is never used in revision A0,
  because the `fill_ready` watermark stops the top at three strips in the
  queue (runs record `mutants-1`).
- A tile mutant that takes the next command one cycle later survives; it
  changes no data, order or stated bound. Three other survivors are
  equivalent (runs record `mutants-1`).
- The SRAM timing views are typical only, so every SRAM figure rests on them
  with a 10% derate and is an estimate.
- Sixteen BUFx12 repeaters at the top drive nothing: they fed the tiles'
  scan inputs before the chains were stitched.
- The scan shift simulation uses behavioural models of the flops, latches
  and clock gates (the kit's models for the logic), which kept the top's run
  under ten minutes; the tile alone also passed once with the kit's models.
- The tile's timing view gives 196 ps of insertion delay, where the tile's
  own report gives 248 ps with a driving cell on its clock port. Flat
  timing's worst setup (+18.8 ps) is 12 ps below the hierarchical run's.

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
| `runs/` | run table, run records, pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs:

    make ci

It runs `signoff` on the RTL of both levels (lock, design, bench, coverage,
mutants), the tile through global placement with its constraint, macro and
supply checks, `signoff --early` on the placed tile and on the top's
synthesized netlist, and the floorplan and scan check with its bad inputs.
From a fresh clone of commit a606ca0 it took 1,205 s on this machine, beside a
13-thread sign-off run, and ended `9 passed, 0 failed`.

The whole sign-off, outside CI, rebuilds both levels from synthesis to GDS,
runs `signoff` on each and then the own checks, and lists each step's verdict
in `build/final_checks/summary.txt`:

    make signoff

It has not yet run end to end from a clean checkout; each of its steps has
run on its own for run `top-route`.

Its steps can also run alone, each from the checkpoint of the one before,
under `build/`:

    make tile                  # synthesis to GDS and the views for the top
    make top-gds               # the top to GDS, with its clock reports and pictures
    signoff run signoff/tsa_tile.toml
    signoff run signoff/tsa_top.toml
    make top-flat              # flat timing of both netlists, both modes, SS and FF
    make scan-shift            # scan shift simulation of the routed netlists
    make four-state four-state-final
    make build/final_checks/floorplan_tsa_top.txt
    make top-eco               # hold and slew ECO on the routed top (see Open)

`make top-bump-sources` writes the IR check's supply points into
`signoff/tsa_top.toml` from the top's power grid.
