Run spares: spare cells in the tile and at the top
==================================================

The tile was built from synthesis to its clock tree with the spare step in
its global placement stage (flow of commit cde0080, ``make
build/tsa_tile/5_cts.odb`` and the two clock reports, on 4 threads). For the
top, the spare step of ``flow/top/global_place.tcl`` was run on a copy of the
1.3 top's ``4_1_global.odb`` (the build of run ``release-1.3``), followed by
``flow/top/place.tcl`` on 4 threads, with the 1.3 tile views. The top was not
taken further. The floorplan and scan check was run on every database that
these stages wrote, and ``make ci-bad-cases`` on the placed tile.

Placement of the spares
-----------------------

The spare step took under 1 s in the tile and about 1 s at the top. Its
report (``reports/spares.txt``) gives, for the tile::

    c23 1 115.50 111.51 11 grid
    c24 2 38.31 17.28 21 fill grant
    c25 2 52.11 9.99 21 array hold
    c26 2 36.91 64.53 21 bank address select

and for the top 18 grid clusters, 8 on the spine at y = 146.07 um and one
beside each result buffer at x = 299.14 and 305.14 um, in the channel
between each pair.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - tie cells
     - area
     - own cells at global placement
   * - tile
     - 24 grid, 3 named logic
     - 300
     - 27
     - 38.4 um2
     - 25,469 (1.2%)
   * - top
     - 18 grid, 8 spine, 4 result buffers
     - 340
     - 30
     - 43.4 um2
     - 27,326 (1.2%)

Within 20 um of the fill grant or of the bank address select stand 11
clusters with 14 sets, 126 gates and 14 flops.

Every stage leaves them alone
-----------------------------

The check's lines on each database, tile first::

    PASS spare cells: 300 spares and 27 tie cells in 27 clusters (tie 27, nand2 60, nor2 60, inv 60, and2 30, or2 30, ao22 30, flop 30), 38.4 um2, 0.26% of the core and 0.39% of the rows; ...
    PASS spare spread: 24 grid windows of 20.0 um with at least 100.0 um2 of rows, 3 further sites, one cluster at each
    PASS spare ties: 630 inputs on their cluster's tie cell, no output in use
    PASS spare dont_touch: every spare gate and tie cell dont_touch, flops free
    PASS spare flops: 30 spare flops on clk through buffers only, out of every chain

.. list-table::
   :header-rows: 1

   * - database
     - stages that ran on the spares
     - spares and ties
     - floorplan and scan check
   * - tile ``4_1_global``
     - port buffers, ``repair_design``
     - 327
     - every item passed
   * - tile ``4_place``
     - detailed placement, mirroring
     - 327
     - every item passed
   * - tile ``5_cts``
     - clock tree, setup and hold repair, detailed placement
     - 327
     - every item passed
   * - top ``4_1_global``
     - the spare step alone
     - 370
     - every item passed
   * - top ``4_place``
     - port buffers, ``repair_design``, detailed placement
     - 370
     - every item passed

The tree builder took the 30 spare flops as sinks of the ungated register
tree::

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 273 sinks.

against 243 in the 1.3 tile of run ``release-1.3``. Every spare flop ends on a leaf of
``clk_regs`` (a ``BUFx12``) that also clocks design registers.

Timing and utilization
----------------------

The 1.3 figures are those of the tile and top built in run ``release-1.3``
(8 threads for the tile, 12 for the top).
This build ran on 4 threads, so its placement differs from 1.3's in more
than the spares.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - with spares
   * - tile, placed: setup at SS / hold at FF (ideal clocks)
     - +64.6 / -14.3 ps
     - +63.9 / -14.3 ps
   * - tile, clock tree: setup at SS / hold at SS / hold at FF
     - +48.1 / +31.9 / +10.1 ps
     - +49.3 / +25.6 / +10.1 ps
   * - tile, clock tree: insertion at SS, spread over design flops
     - 264.3 ps, 39.6 ps
     - 264.3 ps, 39.7 ps
   * - tile, clock tree: spread over design flops at FF
     - 25.3 ps
     - 30.1 ps
   * - tile utilization at the floorplan (check)
     - 51.9%
     - 51.9%
   * - tile utilization placed, cells and SRAMs over the core
     - 51.78%
     - 52.04%, 51.78% without spares
   * - tile utilization at the clock tree
     - 53.57%
     - 53.84%, 53.58% without spares
   * - tile outline
     - 122.688 x 125.28 um
     - the same, pins unchanged
   * - top, placed: cells, own cells over the rows
     - 28,040, 18.77%
     - 28,409, 18.96% (28,039 and 18.77% without spares)

The spare flops arrive late on their leaves (263.6 to 295.1 ps at SS), so
the clock report of the stage, which counts every flop, gives a spread of
46.5 ps at SS and 36.3 ps at FF. Over the design's 3,033 flops alone it is
39.7 and 30.1 ps.

Spoiled inputs
--------------

``make ci-bad-cases`` ended ``bad cases: 16 passed, 0 failed``. The six new
cases each failed their item, for example::

    PASS spare_moved failed as expected: FAIL spare spread: ... grid at 0.000 2.160 holds 0 clusters, grid at 100.000 102.160 holds 2 clusters
    PASS spare_flop_chained failed as expected: FAIL spare flops: 30 spare flops on clk through buffers only, in a chain: spare_c00_flop_0
    PASS chain_cut failed as expected: FAIL scan chains: chain 3: _02026_ reaches 0 scan loads after 21 flops (lengths 758, 758, 758, 21)

In the first pass the case ``slvt_swap`` could not be made::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_tie_c22

The case now leaves ``dont_touch`` cells out of its swap, and the check
fails it on the SLVT share (8,499 of 25,796 cells, 32.9%).

An earlier form of the step set ``dont_touch`` before ``global_connect``,
which then skipped every spare (ODB-0383) and left them off the supplies.
The step now connects the supplies first.

Not run
-------

- Routing, extraction and sign-off of either level with spares, and the
  top's clock tree. The spare cells' effect on routing and DRC is not known.
- The A1 ECO on this tile. ``flow/tile/a1_eco.tcl`` compares the registers
  of the database with those of the A1 synthesis, and by reading it the
  spare flops will stop it until the ECO is remade on the spares.
- CI as a whole. Only its bad-cases step was run.
