Run release-1.1: make signoff from a clean checkout of release 1.1
==================================================================

``make signoff`` (``scripts/whole_signoff.sh``) from a fresh clone of commit
b5a3eab, with the specification's lock beside it and an empty build folder,
on this machine (15 cores, 48 GB). Started 10:01:05 UTC, ended 11:46:50 UTC
(1 h 46 min), exit 0. CI (``.ci/run`` from a fresh clone of the same commit,
empty HOME) ran beside it for its first minutes and ended ``11 passed, 0
failed`` in 683 s; that time is not one of the machine alone.

Summary
-------

``build/final_checks/summary.txt``::

    release bars: on for tsa_tile
    release bars: on for tsa_tile_a1
    release bars: off for tsa_top (signoff/pending: tsa_top:goals:synth_cells)
    release bars: on for tsa_top_a1
    PASS tile build (1196 s)
    PASS tile signoff (740 s)
    PASS tile floorplan and scan (8 s)
    PASS A1 tile build (357 s)
    PASS A1 tile signoff (752 s)
    PASS top build (3107 s)
    PASS top floorplan and scan (17 s)
    PASS clock trees (0 s)
    PASS A1 top build (129 s)
    PASS flat timing (218 s)
    PASS four-state (58 s)
    PASS scan shift (415 s)
    OPEN top signoff (1179 s)
    PASS A1 top signoff (1183 s)
    PASS views (981 s)
    PASS A1 flat timing, scan shift and four-state (729 s)

Verdict lines::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tsa_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

``tsa_tile``, ``tsa_tile_a1`` and ``tsa_top_a1`` ran with ``--release``.
``tsa_top`` ran without it, since ``signoff/pending`` holds its cells goal
(29,923 after synthesis against at most 28,000); that is its only open item,
so the top is not signed off at 1.1's goal. ``record`` passed at all four
(17 items at the tile, 18 at each of the others).

The same build twice
--------------------

The top's routed database of this run is byte for byte that of run
``top-1.1`` (``7_eco.odb`` md5 ``01bb3e69...`` in both), and the tile's is
that of release 1.0 (``6_final.odb`` md5 ``2296cd47...``). Every figure of
the README's 1.1 column, taken from run ``top-1.1``, is therefore this run's.

Not done here
-------------

- The top's own logic misses the goal of 28,000 cells (runs record
  ``top-cells``).
- The port skew on ``clk`` is 26.4 ps, short of the aim of 25 ps.
