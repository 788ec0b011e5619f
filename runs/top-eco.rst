Run top-eco: the ECO stage on the routed top of run top-views
=============================================================

``make top-eco`` (``flow/top/eco.tcl``, 12 threads) reads the routed top of
run ``top-views`` with its extracted parasitics, repairs what the extraction
shows, routes only the nets whose pins changed, and writes ``7_eco``, which
is now the top's final stage (``TOP_FINAL``) for the GDS, the sign-off and
the own checks.

Repair
------

Every placed cell is locked, so only new cells can be placed. Electrical
repair with a 10% margin, then hold repair with a 4 ps margin, at SS and FF::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO: 4 cells added, 0 resized or moved, 8 nets to route

The new cells are ``load_slew6723`` (BUFx24) and ``wire6724`` to
``wire6726`` (BUFx4f) on ``net1935``, the 89-load net whose far pins the
extraction put at 354 ps of slew at FF. The eight nets to route are
``net1935``, ``net3449``, ``net3502``, ``net4362`` and ``net6696`` to
``net6699``.

Route
-----

The changed nets are routed in a session of their own
(``flow/top/eco_route.tcl``), with every other net held as special wiring,
and their wires are laid back into the database. A fresh session then
checks the routed nets' surroundings (``flow/top/eco_check.tcl``). Every
route left 0 router markers, but the fresh check found convex-corner
spacing markers on M2 and M3 between the new wires and held ones: the
router does not check that rule against special wiring. A round trip of
every routed net of the tile through the export and the re-laying gave a
DEF identical to the original, so the markers are not made by the
transfer.

In run ``top-closure`` the stage routed a held net that a router marker
named together with the ECO's nets, and the same two M3 corner-spacing
markers stayed (sign-off's routing check named them). Four versions of the
route step were run here:

.. list-table::
   :header-rows: 1

   * - route step
     - markers of the check, route 1 / 2 / 3
     - outcome
   * - each marker a blockage one pitch larger all round; global route
       adjustment 0.25 on M2 to M7
     - 11 / -
     - route 2 stopped with a short between a blockage and ``net6696`` on
       M2: the grown blockage took a new buffer's pin access
   * - held signal nets named by a marker routed again with the others
     - 11 / 6 / 15
     - each released net met new neighbours; ``net1748`` also carried
       min-width and end-of-line markers of its own
   * - the same, with 0.9 on M2 and M3
     - 7 / 9 / (stopped)
     - not converging
   * - each marker a blockage of its own size, kept for every later route;
       0.9 on M2 and M3
     - 7 / 2 / 0
     - clean; this is the committed stage

The A1 tile's ECO uses the same step with blockages one pitch larger, as
it did when it was signed off (its one marker was against a clock leaf).

Result
------

::

    routes: 3, 972 s
    router markers after the last route: 0
    markers of the check in a fresh session: 0 (7_eco_check_3.rpt)
    nets before 40600, after 40604
    nets whose routing differs: 4, of them not rerouted by the ECO: 0
    stage: 1177 s

.. list-table::
   :header-rows: 1

   * - flow mode, extracted
     - ``6_final``
     - ``7_eco``
   * - setup, SS
     - +26.0 ps
     - +26.1 ps
   * - hold, FF (with the flow's 25 ps at the inputs)
     - +4.5 ps
     - +3.4 ps
   * - slew over 320 ps
     - 29 pins
     - 0

Sign-off
--------

``signoff run signoff/tsa_top.toml -j 11 --record`` on ``7_eco`` (34
minutes, commit c733d4a; the rows in ``runs/signoff.csv`` are this run's)::

    PASS  electrical   13 of 13 items passed, 299 s
    PASS  slack        39 of 39 items passed, 304 s
    PASS  routing      6 of 6 items passed, 858 s
    PASS  lvs          7 of 7 items passed, 941 s
    PASS  ir           2 of 2 items passed, 956 s
    PASS  drc          3 of 3 items passed, 2017 s
            note: the deck ran on 198 of the die's 990 windows; --seed draws others
            note: 126958 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +31.9 ps (func, SS); +222.7 ps at FF
   * - hold slack
     - +7.1 ps (func and shift, FF); +24.1 ps at SS
   * - static IR drop
     - VDD 1.39% (9.72 mV, at result buffer 0), VSS 1.24% (8.64 mV), limit 2%
   * - clock
     - latency 461 ps at SS, skew 68 ps, port skew 16 ps on ``clk``
       (limit 50), clock slew 44.2 ps at TT (limit 60)
   * - power, TT, bench workload
     - 302.0 mW, 293.2 mW of it in the tiles and result buffers
   * - placed cells, wire
     - 40,119 cells, 348,835 um

Own checks on ``7_eco``
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make top-flat``), each tile with its routed netlist
       and SPEF
     - func: setup +34.2 ps (SS), hold +7.1 ps (FF), +24.1 ps (SS); shift:
       hold +7.1 ps (FF)
   * - four-state (``make four-state four-state-final``)
     - RTL and routed netlists: PASS; the bad input rejected
   * - floorplan and scan (``build/final_checks``)
     - every item passes: 17 chains (16 of 526 or 527 top flops, 30 on
       ``pclk``), 8,453 of 8,453 SDFH chained, keep-out clear, channel
       9.936 um, 0 SLVT cells
   * - scan shift with the kit's models (``make scan-shift-kit``)
     - tile PASS (4 chains, 3,033 flops, 138 s); top PASS (17 chains through
       the tiles and on ``pclk``, 20,585 of 20,585 scan flops measured, 956
       s); the three spoiled tile netlists rejected
