Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C)
with 5% OCV and 30 ps of setup uncertainty unless the row says otherwise;
hold is at the corner named. Clocks are ideal before the clock tree stage.
From run ``top-views`` to run ``release-1.5``, the top's setup checks at the
tiles' inputs carried no uncertainty, since the SDC gave the tiles' clock
pins a hold value alone (runs record ``tile-pin-uncertainty``).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-rows
     - tile
     - synthesis, ROWS 2 to 4
     -
     -
     -
     -
     -
     - 25,436 cells at ROWS 3
     - ``synth-rows.rst``
   * - tile-place
     - tile
     - detailed placement
     - +66.9
     - 0
     - -13.9 (FF, ideal)
     -
     -
     - 7,816 um2, 53%
     - ``tile-place.rst``
   * - top-place
     - top
     - global route
     - +7.9 placed, -52.3 routed
     - 0, -1,142
     - +23.3 (SS)
     - 0
     -
     - 72,850 um2 with tiles, 34,402 own cells
     - ``top-place.rst``
   * - top-groute-2
     - top
     - global route, after the RTL fix
     - +22.8
     - 0
     -
     - 0
     -
     - 34,607 own cells
     - ``top-groute-2.rst``
   * - top-cts
     - top
     - clock tree and global route
     - +6.1
     - 0
     - +4.8 (FF)
     -
     -
     - 73,459 um2 with tiles, 77%
     - ``top-cts.rst``
   * - tile-route
     - tile
     - routed, GDS, whole sign-off run
     - +28.7 (extracted)
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers, LVS clean
     - 14,840 um2 core, 54.3%
     - ``tile-route.rst``
   * - top-route
     - top
     - routed, GDS, whole sign-off run, flat timing
     - +30.8 (extracted)
     - 0
     - -5.7 (FF), -11.2 (SS)
     - 0
     - 0 router markers, 0 beyond stock, LVS clean
     - 96,300 um2 die, 34,607 own cells
     - ``top-route.rst``
   * - top-ir
     - top
     - what-if IR runs on the routed top of ``top-route``
     -
     -
     -
     -
     -
     - 1.17% VDD, 1.38% VSS with the chosen grid
     - ``top-ir.rst``
   * - top-closure
     - top
     - from the power grid to GDS, whole sign-off run, flat timing
     - +22.4 (extracted)
     - 0
     - -1.9 (FF, one path), +22.3 (SS)
     - 0
     - 0 router markers, 0 beyond stock, LVS clean
     - 96,300 um2 die, IR 1.39% VDD, 1.24% VSS
     - ``top-closure.rst``
   * - mutants-1
     - both
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-1.rst``
   * - tile-a1-eco
     - tile, A1
     - ECO on the routed A0 tile, whole sign-off run
     - +34.2 (extracted)
     - 0
     - +9.9 (FF)
     - 0
     - 0 router markers, 0 beyond stock, LVS clean
     - 1 cell added, 3 nets rerouted
     - ``tile-a1-eco.rst``
   * - top-rebuild
     - both
     - from synthesis to GDS, whole sign-off run, flat timing
     - +33.4 (extracted)
     - 0
     - +6.4 (FF) with the tile views as built; -1.3 (FF) with views that
       read the tile's SPEF; -14.3 (FF) flat
     - 0
     - 0 router markers, 0 beyond stock, LVS clean
     - 96,300 um2 die, 984 hold buffers at global route
     - ``top-rebuild.rst``
   * - top-views
     - top
     - from synthesis to GDS against the corrected tile views, whole
       sign-off run, flat timing
     - +33.5 (extracted)
     - 0
     - +7.1 (FF); +7.1 (FF) flat
     - 0
     - 0 router markers, 0 beyond stock, LVS clean; slew over 320 ps at
       29 pins of one net
     - 96,300 um2 die, 958 hold buffers at global route
     - ``top-views.rst``
   * - top-eco
     - top
     - ECO stage on the routed top of ``top-views``, whole sign-off run
     - +31.9 (extracted)
     - 0
     - +7.1 (FF); +7.1 (FF) flat
     - 0
     - 0 markers in a fresh check of the routed nets
     - 4 cells added, 8 nets rerouted
     - ``top-eco.rst``
   * - release-1.0
     - both, A0 and A1
     - make signoff from a clean checkout of 9cd9b10, every step
     - +31.9 (sign-off)
     - 0
     - +7.1 (FF); +7.1 (FF) flat
     - 0
     - no judged marker, LVS clean; both tops failed ``record`` alone
     - 40,119 placed top cells, 4 ECO buffers
     - ``release-1.0.rst``
   * - top-repeat
     - top, A0 and A1
     - the top rebuilt from synthesis without ``optimize_mirroring``, its
       placement and clock tree stages repeated, whole sign-off run with
       ``--record``, own checks
     - +31.7 (sign-off)
     - 0
     - +8.0 (FF); +8.0 (FF) flat
     - 0
     - no judged marker, LVS clean
     - 40,263 placed top cells, 9 ECO buffers; one database from five clock
       tree runs
     - ``top-repeat.rst``
   * - release-1.0b
     - both, A0 and A1
     - make signoff from a clean checkout of 43279a4, every step
     - +31.7 (sign-off)
     - 0
     - +8.0 (FF); +8.0 (FF) flat
     - 0
     - no judged marker, LVS clean; SIGNOFF PASS at all four levels
     - 40,263 placed top cells; the top byte for byte that of ``top-repeat``
     - ``release-1.0b.rst``
   * - top-cells
     - top
     - synthesis with modules apart, 1.0 and 1.1; each 1.1 change by flat
       synthesis; the first 1.1 top to its clock tree stage
     - -226.9 at the clock tree stage (first form)
     - -68,766
     -
     -
     -
     - 34,607 to 29,923 own cells after synthesis
     - ``top-cells.rst``
   * - top-1.1
     - top, A0 and A1
     - the 1.1 top from synthesis to its ECO stage, whole sign-off runs of
       all four levels with ``--record`` at the tops, own checks
     - +19.2 (sign-off)
     - 0
     - +4.8 (FF); +4.8 (FF) flat
     - 0
     - no judged marker, LVS clean; ``tsa_top`` SIGNOFF OPEN on the cells
       goal
     - 35,939 placed top cells, 4,059 hold buffers
     - ``top-1.1.rst``
   * - release-1.1
     - both, A0 and A1
     - make signoff from a clean checkout of b5a3eab, every step
     - +19.2 (sign-off)
     - 0
     - +4.8 (FF); +4.8 (FF) flat
     - 0
     - SIGNOFF PASS at the tiles and the A1 top with ``--release``;
       ``tsa_top`` OPEN on the cells goal
     - the top byte for byte that of ``top-1.1``
     - ``release-1.1.rst``
   * - bench-1.2
     - both, A0 and A1
     - the bench of release 1.2 on the RTL: held fill at 64 phases, review
       rows N2 and N6, tile mutant 23, requantizer proofs
     -
     -
     -
     -
     - ``stall_a1`` 64 of 64 phases on 1.1 and on the top of 8e87e34 (1.1's
       case 48 of 64); A0 0 of 64
     - 12 runs a level (11 in 1.1)
     - ``bench-1.2.rst``
   * - release-1.2
     - both, A0 and A1
     - make signoff from a clean checkout of 1ba3c60, every step
     - +19.2 (sign-off)
     - 0
     - +4.8 (FF); +4.8 (FF) flat
     - 0
     - SIGNOFF PASS at the tiles and the A1 top with ``--release``;
       ``tsa_top`` OPEN on the cells goal
     - routed databases with release 1.1's md5; 29 stage files the same as
       a rebuild of 1.1
     - ``release-1.2.rst``
   * - result-buffer
     - top, A0 and A1
     - synthesis; the RTL bench, coverage and mutants; a directed simulation
       of the result path
     -
     -
     -
     -
     -
     - 29,337 cells after synthesis (29,923 before), 6,435 flops
     - ``result-buffer.rst``
   * - top-control
     - top
     - clock tree stage, two forms of the 1.3 RTL
     - -36.1 placed, +5.5 at the clock tree
     - -170.9 placed, 0
     - +8.5 (FF)
     -
     -
     - 28,512 own cells after synthesis
     - ``top-control.rst``
   * - top-1.3
     - top, A0
     - ECO stage, sign-off
     - +7.8
     - 0
     - +6.2 (FF)
     - none
     - none judged
     - 27,946 own cells after synthesis, 33,432 placed, 3,343 hold buffers
     - ``top-1.3.rst``
   * - ci-1.3
     - both, A0 and A1
     - make ci from a fresh clone of 3c7f263, machine to itself
     -
     -
     -
     -
     -
     - 13 passed, 0 failed in 915 s (aim 1,200 s)
     - ``ci-1.3.rst``
   * - release-1.3
     - both, A0 and A1
     - make signoff from a clean checkout of 3c7f263, every step
     - +7.8 (sign-off)
     - 0
     - +6.2 (FF); +6.2 (FF) flat
     - 0
     - SIGNOFF PASS at all four levels with ``--release``
     - 44 stage files the same as run top-1.3's build
     - ``release-1.3.rst``
   * - tile-mirroring
     - tile
     - 1.3's global placement through global route, no optimize_mirroring
     - +14.6
     - 0
     - +12.0 (FF)
     - 0
     -
     - global route wire 197,775 um against 197,906
     - ``tile-mirroring.rst``
   * - spares
     - both
     - tile to the clock tree; top spare step and placement on the 1.3 top
     - +49.3 (tile, clock tree)
     - 0
     - +10.1 (FF)
     -
     -
     - 300 spares in the tile, 340 at the top; floorplan check passes at every stage
     - ``spares.rst``
   * - tile-1.4
     - tile, A0 and A1
     - respun tile with spares to sign-off; A1 in metal only; built twice
     - +33.0
     - 0
     - +6.3 (FF); A1 +4.5
     - 0
     - none judged
     - 25,366 cells after synthesis, 28,349 placed with 327 spare and tie cells; A1 0 cells changed, 4 nets
     - ``tile-1.4.rst``
   * - tile-mutants-1.4
     - tile, RTL
     - sign-off mutants of the 1.4 tile; bench probe case fill_wait
     -
     -
     -
     -
     -
     - 27 of 30, 17 of 20 in control; the probe catches survivors 11, 24, 92, 95, 106
     - ``tile-mutants-1.4.rst``
   * - ci-1.4
     - both, A0 and A1
     - make ci from a fresh clone of a8b9248, beside the top's global route
     -
     -
     -
     -
     -
     - 13 passed, 0 failed in 1,070 s (aim 1,200 s)
     - ``ci-1.4.rst``
   * - top-1.4-early
     - top
     - 1.3 top with its spares on the 1.4 tile, through global route
     - -18.2 (global route)
     - -28.5
     - +13.4 (FF)
     - 0
     -
     - 3,871 hold buffers at global route against 3,343
     - ``top-1.4-early.rst``
   * - top-route-marker
     - top
     - scratch detailed route of the south channel on 1.3's global route
     -
     -
     -
     -
     - 0 at the end
     - pclk's M5 marker gone; 6 passes against 22 in the channel
     - ``top-route-marker.rst``
   * - result-lookup
     - top
     - RTL: bench probe, scratch result-path runs, synthesis
     -
     -
     -
     -
     -
     - 28,589 own cells after synthesis against 27,946
     - ``result-lookup.rst``
   * - ci-1.4b
     - both
     - CI from a fresh clone of 41e9e9a
     -
     -
     -
     -
     -
     - 13 passed in 549 s, 574 s and 640 s
     - ``ci-1.4b.rst``
   * - top-1.4
     - top
     - GDS, sign-off
     - +21.2
     - 0
     - +4.9 (FF)
     - 0
     - clean
     - 95,417 um2 die; 3,996 hold buffers
     - ``top-1.4.rst``
   * - egress-select
     - top
     - first build: ECO stage, -70.3 ps, not closed; second build: GDS,
       sign-off
     - +16.0
     - 0
     - +5.6 (FF)
     - 0
     - clean
     - 25,635 own cells after synthesis; 4,021 hold buffers
     - ``egress-select.rst``
   * - release-1.4
     - both, A0 and A1
     - make signoff from a clean checkout of d9e9bf5, every step
     - +16.0 (sign-off)
     - 0
     - +5.6 (FF); +3.9 (FF) flat
     - 0
     - SIGNOFF PASS at all four levels with ``--release``
     - 44 stage files the same as run egress-select's build
     - ``release-1.4.rst``
   * - split-step
     - top, A0 and A1
     - ECO stage and sign-off, seven-beat lane queues
     - +13.1 (sign-off)
     - 0
     - +4.3 (FF); +1.7 (FF) flat
     - 0
     - clean
     - 27,082 own cells after synthesis; 5,541 hold buffers
     - ``split-step.rst``
   * - release-1.5
     - both, A0 and A1
     - make signoff from a clean checkout of 40f61db, every step
     - +13.1 (sign-off)
     - 0
     - +4.3 (FF); +1.6 (FF) flat
     - 0
     - SIGNOFF PASS at all four levels with ``--release``
     - 44 stage files the same as run split-step's build
     - ``release-1.5.rst``
   * - tile-pin-uncertainty
     - both, A0 and A1
     - make signoff over an empty build folder with 30 ps setup uncertainty
       at the tiles' clock pins; ECO stage and the steps after it again with
       the flat port margin
     - +7.3 (sign-off)
     - 0
     - +4.2 (FF); +4.2 (FF) flat
     - 0
     - SIGNOFF PASS at all four levels with ``--release``
     - 27,082 own cells after synthesis; 5,580 hold buffers
     - ``tile-pin-uncertainty.rst``
