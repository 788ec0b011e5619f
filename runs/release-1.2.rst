Run release-1.2: make signoff from a clean checkout of release 1.2
==================================================================

``make signoff`` (``scripts/whole_signoff.sh``) from a fresh clone of commit
1ba3c60, with the specification's lock beside it and an empty build folder,
on a machine of 15 cores and 48 GB. Started 17:57:08 UTC, ended 22:50:55 UTC
(4 h 54 min), exit 0. It did not have the machine to itself: CI of the
same commit (first 24 minutes), the phase probe, the bench of tile mutant 23
and the cycle counts of run ``bench-1.2`` (first 50 minutes, up to three
jobs), and from 20:24 a rebuild of release 1.1's stages at the lowest
priority ran beside it. Its step times are therefore about two to three times
those of run ``release-1.1`` and say nothing about the flow.

Summary
-------

``build/final_checks/summary.txt``::

    release bars: on for tsa_tile
    release bars: on for tsa_tile_a1
    release bars: off for tsa_top (signoff/pending: tsa_top:goals:synth_cells)
    release bars: on for tsa_top_a1
    PASS tile build (2766 s)
    PASS tile signoff (1669 s)
    PASS tile floorplan and scan (20 s)
    PASS A1 tile build (729 s)
    PASS A1 tile signoff (1837 s)
    PASS top build (7711 s)
    PASS top floorplan and scan (41 s)
    PASS clock trees (1 s)
    PASS A1 top build (465 s)
    PASS flat timing (1036 s)
    PASS four-state (244 s)
    PASS scan shift (2108 s)
    OPEN top signoff (4220 s)
    PASS A1 top signoff (4168 s)
    PASS views (2250 s)
    PASS A1 flat timing, scan shift and four-state (2516 s)

Verdict lines::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tsa_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

As expected, and as in release 1.1: ``tsa_tile``, ``tsa_tile_a1`` and
``tsa_top_a1`` ran with ``--release`` and pass; ``tsa_top`` ran without it,
since ``signoff/pending`` holds its cells goal (29,923 after synthesis
against at most 28,000), and that goal is its only open item. ``record``
passed at all four (17 items at the tile, 18 at each of the others).
``gatesim`` ran the 12 bench runs on the synthesized and the routed netlist
at every level: 24 of 24 at each. The top's figures are 1.1's: setup slack
+19.22 ps (SS), hold +4.85 ps (FF), 300.63 mW on the workload, held fill 0.5
(A0) and 1.0 (A1), 96 MACs per cycle.

The databases against release 1.1
---------------------------------

The design's files are those of release 1.1 (runs record ``bench-1.2``), so
the build should be the same. Two comparisons:

- Against run ``release-1.1`` itself, whose folder is gone with its machine:
  its record gives the md5 of the tile's ``6_final.odb`` (``2296cd47...``)
  and the top's ``7_eco.odb`` (``01bb3e69...``). This run's are
  ``2296cd47fa1c1089fa111623532ae865`` and
  ``01bb3e6987898fbb7dec2df64345bddf``.
- Against a rebuild of commit b5a3eab on this machine (``make tile``, then
  ``make top-gds`` beside ``make tile-a1``, then ``make top-a1``, from a fresh
  clone and an empty build folder), stage by stage with
  ``scripts/compare_builds.py`` (every ``.odb``, ``.v``, ``.def``, ``.spef``
  and ``.gds`` of the four levels; SPEF without its ``*DATE`` line, GDS
  without the times in its library and structure records):

  .. list-table::
     :header-rows: 1

     * - level
       - files the same
       - not compared
     * - ``tsa_tile``
       - 15 of 15: ``1_synth.v`` to ``6_final`` (odb, v, def, spef, gds)
       -
     * - ``tsa_tile_a1``
       - 5 of 5: ``6_final`` (odb, v, def, spef, gds)
       -
     * - ``tsa_top``
       - 9: ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
         ``4_1_global.odb``, ``4_place`` (odb, v), ``5_cts`` (odb, v),
         ``6_1_grt.odb``
       - 10: ``6_2_route.odb``, ``6_final`` and ``7_eco`` (odb, v, def,
         spef; gds of ``7_eco``)
     * - ``tsa_top_a1``
       -
       - 5: ``6_final`` (odb, v, def, spef, gds)

  29 files compared, none different. The rebuild ran at the lowest priority
  beside the release run, and was stopped at 22:25 in the top's detailed
  route, so that the work could end between runs; the top's routed
  stages and the A1 top were not rebuilt from 1.1 and not compared file by
  file. For the top's routed database the md5 above stands in.

The tile's GDS of the two builds differs in 480 bytes, all of them in the
times of writing: with those left out the two are the same. That is the
byte difference between builds that 1.1's README listed as not looked into.

CI
--

``.ci/run`` from a fresh clone of 1ba3c60, with an empty HOME, after this
run ended and with the machine to itself: ``13 passed, 0 failed`` in 1,656 s
(top-function 252, tile-function 150, tile-flow 438, tile-early 56,
top-early 208, tile-floorplan 3, bad-cases 81, bench-probe 56,
requant-proofs 2, A1 tile 148, A1 top 249). That is over the aim of 20
minutes. Beside this run, in its first minutes, the same CI took 1,462 s.

Pictures
--------

The layouts of this run are those of release 1.1, so the committed pictures
of runs ``tile-route`` and ``top-1.1`` (``runs/pictures``) show them; no new
picture was committed.

Not done here
-------------

- CI's time is over the aim of 20 minutes on this machine (row ``ci:time``
  of ``signoff/pending``).

- The top's own logic misses the goal of 28,000 cells (runs record
  ``top-cells``).
- The port skew on ``clk`` is 26.4 ps, short of the aim of 25 ps.
