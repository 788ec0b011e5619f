Run release-1.0b: make signoff from a clean checkout, every level signed off
============================================================================

``make signoff`` (``scripts/whole_signoff.sh``) from a fresh clone of commit
43279a4, with the specification's lock beside it and an empty build folder,
on this machine (15 cores, 48 GB). The layout stages ran at their pinned
thread counts (tile 8, top 12, A1 stages 2); signoff ran at ``-j 3`` beside
the top's build and at ``-j 6`` for each top afterwards. Started 23:42:17
UTC, ended 01:58:11 UTC (2 h 16 min), exit 0. This is the second release
run of 1.0; the first (run ``release-1.0``) failed ``record`` at both tops.

Summary
-------

``build/final_checks/summary.txt``, in the order the steps ended::

    PASS tile build (1229 s)
    PASS tile signoff (860 s)
    PASS tile floorplan and scan (8 s)
    PASS A1 tile build (389 s)
    PASS A1 tile signoff (872 s)
    PASS top build (4578 s)
    PASS top floorplan and scan (18 s)
    PASS clock trees (0 s)
    PASS A1 top build (160 s)
    PASS flat timing (247 s)
    PASS four-state (66 s)
    PASS scan shift (492 s)
    PASS top signoff (1350 s)
    PASS A1 top signoff (1300 s)
    PASS views (1080 s)
    PASS A1 flat timing, scan shift and four-state (886 s)

Verdict lines of the sign-off steps::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` passed at all four (17 items at the tile, 18 at each of the
others), against the rows committed at 43279a4. ``lock`` passed at both A0
levels (2 of 2 items); the A1 configurations run from the patched copy,
which has no lock beside it, and their lock steps, run from the clone's
root, passed (1 of 1 item each). ``goals`` passed at every level (the
tile's outline; the A1 tile's cells added or moved and held fill rate);
``frozen`` passed at both A1 levels (6 and 25 items).

The same top twice
------------------

Every stage database of the top in this run is byte for byte that of the
build of run ``top-repeat`` (made in another folder, on the same machine,
two hours earlier), and so is the tile's routed database:

.. list-table::
   :header-rows: 1

   * - database
     - md5, both builds
   * - ``tsa_tile/6_final.odb``
     - ``2296cd47fa1c1089fa111623532ae865``
   * - ``tsa_top/4_1_global.odb``
     - ``f38b34cc857ba47f06aca33ceebe6bd6``
   * - ``tsa_top/4_place.odb``
     - ``780ebdb317dae2741d34368466d05457``
   * - ``tsa_top/5_cts.odb``
     - ``6d8e0595f63d0650263886d117c50889``
   * - ``tsa_top/6_1_grt.odb``
     - ``073c78b9d16af406a66d27cdf2b48d5c``
   * - ``tsa_top/6_2_route.odb``
     - ``c8b6ed45f600ef511edef4f049802868``
   * - ``tsa_top/6_final.odb``
     - ``4f9e7991bd464c4a3d34ef9acf23b9bb``
   * - ``tsa_top/7_eco.odb``
     - ``18e02e96b40f1b89ba60286a4b92e326``

Layout pictures drawn by this run's flow: the routed tile,
``pictures/tsa_tile_release.png``, and the top's clock tree as routed,
``pictures/tsa_top_release_clock.png``; the routed top's picture is byte for
byte ``pictures/tsa_top_repeat.png`` (md5 ``a9ac76a3...`` in both builds).

The tile's GDS files differ in their bytes (md5 ``0cf36353...`` here,
``8152d818...`` in the other build) while the databases they are streamed
from are the same; the difference was not looked into.

Figures
-------

Sign-off figures (``report.json`` of each run):

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsa_tile`` (and ``tsa_tile_a1``)
     - ``tsa_top`` (and ``tsa_top_a1``)
   * - setup, SS
     - +34.2 ps
     - +31.7 ps
   * - hold, FF
     - +9.9 ps
     - +8.0 ps
   * - power on the workload, TT
     - 65.5 mW
     - 302.1 mW with four tiles
   * - static drop
     - 0.51%
     - VDD 1.39% (9.72 mV), VSS 1.24% (8.64 mV)
   * - clock (top): latency, skew, port skew on ``clk`` at SS, slew at TT
     -
     - 451 ps, 67.8 ps, 36.6 ps, 36.5 ps
   * - cells
     - 25,935 after synthesis
     - 34,607 after synthesis, 40,263 placed
   * - wire
     - 151,740 um
     - 348,966 um
   * - DRC
     - no judged marker
     - no judged marker (198 of the die's 990 windows), 0 router markers

Own checks: flat timing of both levels' routed netlists, func setup
+31.3 ps (SS), hold +8.0 ps (FF), shift hold +8.0 ps (FF), the same for A1
with the A1 tile in every place. Four-state: the RTL and routed netlists of
both levels, A0 and A1, no output unknown after reset, the bad input
rejected. Scan shift with the kit's cell models: every chain shifts, 20,585
of 20,585 scan flops at the top and 3,033 of 3,033 in the tile, for A0 and
A1; the spoiled tile netlists rejected. Floorplan and scan check: PASS at
both levels (17 top chains, 8,453 of 8,453 top scan flops chained).
``make views`` built the four view folders and rejected the five spoiled
Liberty copies.

Against the README
------------------

The README's targets table at 43279a4 gave the top's figures from run
``top-repeat`` and the tile's from run ``release-1.0``; each figure that the table gives
equals this run's. The table now names this run.

Not done here
-------------

- No sign-off run used ``--release``.
- CI was not run on 43279a4 itself. It was run from a fresh clone of
  02389b4, the commit that records this run, which differs from 43279a4
  only in the README, the integration notes, ``runs/`` and an empty
  ``signoff/pending``: ``.ci/run`` with an empty HOME, alone on the
  machine, ended ``11 passed, 0 failed`` in 620 s.
