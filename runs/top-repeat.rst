Run top-repeat: the top built without optimize_mirroring, and its stages repeated
==================================================================================

Run ``release-1.0`` found that the top was not built the same way twice:
from byte-identical placed databases, two builds left one flop mirrored
differently after the clock tree stage, and everything after it followed
(sign-off setup +31.9 ps in one build, +10.0 ps in the other). This run
removes the cause from the top's flow, builds the top again from synthesis,
repeats the stages where the builds had parted, and signs the new top off.

The cause
---------

The mirroring step (``optimize_mirroring``, detailed placement's
``OptimizeMirroring`` in OpenROAD, read in its public source:
``src/dpl/src/OptMirror.cpp`` and ``include/dpl/OptMirror.h``) keeps the
bounding box of each net in a ``std::unordered_map`` keyed by the net's
address in memory. It copies the map into a vector and sorts that by
half-perimeter wire length, and nets of equal length keep the order of the
map, which follows the addresses that the allocator handed out. Where two
candidates tie, the order decides which cell is mirrored, so one input can
give two databases.

The change
----------

``flow/top/place.tcl`` and ``flow/top/cts.tcl`` no longer call
``optimize_mirroring``; each says why in a comment. Nothing else changed.
On this run's placed database the step would have mirrored 8,544 cells and
cut the placed half-perimeter wire length by 0.7% (266,439 to 264,610 um,
``DPL-0020`` to ``DPL-0023`` in a scratch session that read
``4_place.odb`` and ran the step once).

The tile's scripts still call it (``flow/tile/detail_place.tcl`` and
``flow/tile/cts.tcl``): revision A0's scripts are frozen, and the tile has
come out the same in every build on record. Here too, three repeats of
the tile's detailed placement and clock tree stages from the build's own
inputs, at its pinned 8 threads, gave databases identical to the build's
(``4_place.odb`` md5 ``908837f0...``, ``5_cts.odb`` md5 ``f33bb692...``,
four of four each). The tile stays exposed to the same cause; this is
listed as a weakness in the README.

Repeats
-------

From an empty build folder on a new machine, ``make tile`` (8 threads) and
``make top-gds`` (12 threads) built both levels. Each stage that the earlier
builds had split on was then run again, in a folder of its own, from a copy
of the build's own input and with the build's environment (the settings that
``make`` exports to the stage, 12 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - input
     - runs
     - output md5, every run
   * - detailed placement (``flow/top/place.tcl``)
     - ``4_1_global.odb`` of the build
     - build and 1 repeat
     - ``4_place.odb`` ``780ebdb317dae2741d34368466d05457``
   * - clock tree (``flow/top/cts.tcl``)
     - ``4_place.odb`` of the build
     - build and 4 repeats
     - ``5_cts.odb`` ``6d8e0595f63d0650263886d117c50889``

Three earlier builds with the step had taken two branches at the clock tree
stage; here five of five runs gave one database. Global route and the stages
after it were not repeated here; the earlier record shows them following
their input exactly (run ``release-1.0``: the same slacks at every stage and
the same picture byte for byte as run ``top-views`` once the clock tree
stage agreed).

The top, stage by stage
-----------------------

Flow mode, both corners loaded (``build/tsa_top/reports``), against the
release run's build of the top with the step:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - seconds
     - release-1.0 (setup / hold / seconds)
   * - clock tree (1,021 hold buffers)
     - +3.9
     - +10.0
     - 200
     - +0.9 / +9.0 / 195 (900 hold buffers)
   * - global route, no overflow (103 repair buffers, 787 hold buffers)
     - +4.1
     - +12.8
     - 1,308
     - +6.5 / +10.3 / 1,073 (958 hold buffers)
   * - detailed route (0 violations after 17 passes), filled and extracted
     - +28.1
     - +0.4
     - 1,954 and 69
     - +26.0 / +4.5 / 2,511 and 74
   * - ECO (``7_eco``): 4 slew and 5 hold buffers, 18 nets routed, fresh
       check 6 then 0 markers
     - +28.1
     - +1.8
     - 369
     - +26.1 / +3.4 / 496

The whole top build, from synthesis to the ECO's GDS, took 71 minutes. The
flow's picture of the routed top (``6_final``, before the ECO stage) is
``pictures/tsa_top_repeat.png``.

Sign-off
--------

``signoff run signoff/tsa_top.toml -j 6 --record`` on this build::

    SIGNOFF PASS tsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=6243 wire_length_um=3.4897e+05 power_mw=302.08 period_ns=1
             setup_slack_ns=0.03168 hold_slack_ns=0.008011 timed_endpoints=37199 ...

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - release-1.0
   * - setup, SS
     - +31.7 ps
     - +31.9 ps
   * - hold, FF
     - +8.0 ps
     - +7.1 ps
   * - static drop, VDD / VSS
     - 1.39% (9.72 mV) / 1.24% (8.64 mV)
     - 1.39% / 1.24%
   * - clock latency, skew, slew (TT)
     - 451 ps, 67.8 ps, 36.5 ps
     - 461 ps, 68.0 ps, 44.2 ps
   * - port skew on ``clk``, SS
     - 36.6 ps (at most 50)
     - 16.1 ps
   * - power on the workload, TT
     - 302.1 mW
     - 302.0 mW
   * - placed cells, wire
     - 40,263; 348,966 um
     - 40,119; 348,835 um
   * - DRC (198 of 990 windows), routing markers
     - no judged marker, 0
     - no judged marker, 0

The port skew on ``clk`` rose to 36.6 ps: the earliest port register,
``u_command.u_fill_router.g_tile[2].entry_data[315]_reg``, is clocked
at 414.8 ps against a mean of 451.4 ps at SS. It stays within the
specification's 50 ps.

The ``tsa_top`` rows of ``runs/signoff.csv`` are this run's.

The A1 top was built on this top (``make top-a1``, 2 threads). Its first
sign-off run failed ``power``, ``ir`` and ``levels`` with an error (there
was no ``build/tsa_tile_a1/signoff/report.json``: the A1 tile's sign-off,
which ``make signoff`` runs first, had not been run on this machine).
``make top-a1-signoff`` now stops at once, with a message that names
``make tile-a1-signoff``, when that report is missing or not SIGNOFF PASS
(seen to stop so with the report moved aside).
After ``make tile-a1-signoff`` (SIGNOFF PASS, 29 checks),
``make top-a1-signoff A1_TOP_SIGNOFF_ARGS=--record`` gave::

    SIGNOFF PASS tsa_top_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

with the A0 top's figures (setup +31.7 ps, hold +8.0 ps, 302.1 mW), and
wrote the ``tsa_top_a1`` rows. ``make top-a1-checks`` passed: flat timing
with the A1 tile netlist and SPEF in every tile, func setup +31.3 ps (SS)
and hold +8.0 ps (FF), shift hold +8.0 ps; scan shift with the kit's
models, 20,585 of 20,585 scan flops; four-state on the A1 RTL and routed
netlists.

Own checks on this build
------------------------

- Flat timing (``make top-flat``): func setup +31.3 ps (SS), hold +8.0 ps
  (FF); shift hold +8.0 ps (FF), +22.6 ps (SS).
- Floorplan and scan check of the top: PASS; 17 chains, 8,453 of 8,453
  top scan flops chained.
- Four-state (``make four-state four-state-final``): RTL and routed
  netlists PASS, the bad input rejected.
- Scan shift with the kit's cell models (``make scan-shift-kit``): every
  chain of both levels shifts, 20,585 of 20,585 scan flops at the top and
  3,033 of 3,033 in the tile; the spoiled tile netlists rejected.
- The tile's own sign-off on this machine (``signoff run
  signoff/tsa_tile.toml -j 3``): SIGNOFF PASS, 29 checks, its record rows
  met (setup +34.2 ps, hold +9.9 ps).

Not done here
-------------

- Global and detailed route were not repeated; the release run that follows
  builds the top again from a clean checkout and is the repeat of the whole
  chain.
- The tile's mirroring step stays (see above).
