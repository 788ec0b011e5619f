Run tile-1.4: the respun tile with spare cells, and A1 in metal only
====================================================================

The tile of release 1.4 has a three-entry fill queue with two-bit wait
counts (specification, Tile size and Fill ready and queue depth), 300 spare
cells in 27 clusters (Spare cells), and a flow without
``optimize_mirroring`` (run ``tile-mirroring``). Revision A1 is remade as a
change to metal and vias only on the routed A0 tile. The builds ran from the
integration branch that became commit 9905df5 with the fixes of design review
rows Q4, Q5 and Q9, at the pinned thread counts (8 for the tile, 2 for A1),
beside other runs. The figures of 1.3 are those of run ``release-1.3``.

Sign-off
--------

``signoff run signoff/tsa_tile.toml --record`` gave ``SIGNOFF PASS tsa_tile:
27 passed``. The first run of the same build failed only ``record``, because
the figures moved (synthesis cells 25,366 against 25,935, timed endpoints
12,724 against 13,302), and ``--record`` renewed ``runs/signoff.csv``.
``make tile-a1`` and ``make tile-a1-signoff`` passed every check of
``tsa_tile_a1`` but ``record``, whose recorded ECO figure was 2 cells. ``make
tile-a1-signoff A1_SIGNOFF_ARGS=--record`` then gave ``SIGNOFF PASS
tsa_tile_a1: 28 passed``, with cells added, moved, resized and removed all 0,
4 nets rerouted, setup +33.0 ps at SS, hold +4.5 ps at FF, 65.63 mW, and the
held fill at 1.0 strip per cycle. In this worktree the copy's lock step
reported no lock to compare (``N/A``), since the lock lies beside the main
checkout only.

An earlier build of the same RTL named each tie net after its tie cell. The
written netlist was then illegal Verilog, and sign-off's Yosys checks and
its SPEF reading stopped (``SIGNOFF FAIL``, 19 passed). The tie nets are now
``spare_low_cNN`` (review row Q4).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - cells after synthesis, A0 (A1)
     - 25,935 (25,691)
     - 25,366 (25,309)
   * - flops, clock gates
     - 3,033, 9
     - 2,889 and 30 spare flops, 8
   * - fill queue cells / flops (modules kept apart)
     - 2,565 / 699
     - 2,084 / 559
   * - command queue, sequencer cells / flops
     - 502 / 92, 463 / 75
     - 469 / 89, 443 / 74
   * - placed cells (sign-off count)
     - 28,253
     - 28,349, of them 327 spare and tie cells
   * - spares by cell
     - none
     - NAND2x1 60, NOR2x1 60, INVx2 60, AND2x4 30, OR2x4 30, AO22x2 30,
       SDFHx1 30, TIELOx1 27
   * - hold buffers (clock tree, global route)
     - 2,032 and 43
     - 2,035 and 83
   * - die, utilization at the floorplan
     - 122.688 x 125.28 um (15,370 um2), 51.9%
     - 121.176 x 125.28 um (15,181 um2), 51.9% (spares left out)
   * - routed utilization
     - 54.3%
     - 54.9%
   * - global route wire, routed wire, vias
     - 197,906 um, 151,740 um, 268,228
     - 198,320 um, 152,649 um, 264,649
   * - detailed route passes, time
     - 7 passes, 1,710 s
     - 5 passes, 1,911 s (2,202 s in the second build)
   * - setup SS, hold FF (sign-off)
     - +34.2 ps, +9.9 ps
     - +33.0 ps, +6.3 ps
   * - clock latency, skew, port skew (SS)
     - 230 ps, 34.2 ps, 17.6 ps
     - 233 ps, 50.7 ps, 9.3 ps
   * - power on the workload at TT
     - 65.40 mW (clock 1.63 mW)
     - 65.62 mW (clock 1.77 mW)
   * - IR drop
     - 0.51%
     - 0.51%
   * - mutants, coverage
     - 27 of 30, 20 of 20 in control; 100% lines and branches
     - 27 of 30, 17 of 20 in control; 100% lines and branches

The die is 1.5 um narrower because the floorplan sizes the core from the
netlist at 52%, and the pins keep their edge and order. Spares are left out
of the floorplan's utilization.

Two results miss the targets of 1.4 and stand in ``signoff/pending``. The
tile's power rose by 0.22 mW, mostly in the clock tree (0.14 mW): the 30
spare flops are sinks of the ungated tree, which took it from 243 to 273
sinks and its skew to 50.7 ps, while the removed fill entry was clock-gated
and idle and saved almost nothing. The mutation run catches 17 of 20 in
control logic, because the locked bench has no waiting MATMUL that reads a
strip still in the fill queue (run record ``tile-mutants-1.4``).

Two builds
----------

A second build of the same commit from an empty build folder, at 8 threads,
gave the same 15 stage files (``scripts/compare_builds.py``: ``SAME`` for
``1_synth.v`` through ``6_final.gds``).

Revision A1
-----------

The A1 stage takes the spare AND2x4 nearest the mean of the grant's and the
hold net's pins (``spare_c24_and2_1``, 5.5 um from it), frees its inputs
from ``spare_low_c24``, and drives the old grant net from it. Lines from
``reports/6_final_eco.txt``::

    against A0        cells  fillers
    added                 0        0
    removed               0        0
    resized               0        0
    moved                 0        0
    nets rerouted: 4
      with changed pins: 4 (_00278_, _00279_, spare_low_c24, u_sequencer.phase_even)
    route sessions: 2, 633 s
    nets whose routing differs: 3, of them not rerouted by the ECO: 0
    SS setup slack 276.8 ps, array_hold_reg/QN to u_command_queue.entry_command[14]_reg/D
    FF hold slack 39.9 ps, u_sequencer.fill_slot_reg/QN to u_fill_queue.entry_address[23]_reg/D

The first route's fresh check found three corner-spacing markers, as in 1.3.
Blocked a pitch larger than each marker, the second route left a spacing
marker beside a pin of the hold net and the stage stopped (review row Q9).
Each marker is now blocked at its own size, and the second route is clean.
Sign-off's ``frozen`` check of ``tsa_tile_a1`` keeps ``base_layers`` with the
ports, pins, pin order, outline and clock tree and needs no exception, since
the phase register keeps A0's name.

Own checks
----------

- Floorplan and scan check on the routed tile: 20 items pass, among them
  utilization 51.9% at the floorplan, 2,889 of 2,889 scan flops chained with
  30 spare flops apart, and the spares' count, spread, ties and dont_touch.
- Scan shift on the routed tile with behavioural flops: four chains of 722,
  722, 722 and 723 flops, 2,889 scan flops on the chains and 30 spare flops
  apart; the three spoiled netlists are rejected. The run with the kit's
  models was not made.
- Four-state on the 1.3 top's routed netlist with the 1.4 tile's routed
  netlist under it: RTL and netlist pass. The 1.4 top was not routed.
- ``make fill-proofs``: 8 of 8 in 5 s.

Picture
-------

.. image:: pictures/tsa_tile_1.4.png

The routed A0 tile of this run (``6_final.png``, layers M1 to M6, signal and
clock nets), drawn by ``flow/common/picture.tcl``: the W banks on the west
edge and the A and G banks along the north edge, the logic below them, and
every pin on the south edge.
