Run release-1.5: make signoff from a clean checkout of release 1.5
==================================================================

``make signoff`` (``scripts/whole_signoff.sh``) from a fresh clone of commit
40f61db, with the specification's lock beside it and an empty build folder,
on the machine of 15 cores and 48 GB. Started 20:16:05 UTC, ended 22:16:29
UTC (2 h 0 min), exit 0. Nothing else ran beside it but short scans of the
build folders.

Summary
-------

``build/final_checks/summary.txt``::

    release bars: on for tsa_tile
    release bars: on for tsa_tile_a1
    release bars: on for tsa_top
    release bars: on for tsa_top_a1
    PASS tile build (1019 s)
    PASS tile signoff (739 s)
    PASS tile floorplan and scan (10 s)
    PASS A1 tile build (394 s)
    PASS A1 tile signoff (793 s)
    PASS top build (3599 s)
    PASS top floorplan and scan (27 s)
    PASS clock trees (0 s)
    PASS A1 top build (171 s)
    PASS flat timing (362 s)
    PASS four-state (66 s)
    PASS scan shift (546 s)
    PASS top signoff (1445 s)
    PASS A1 top signoff (1444 s)
    PASS views (1096 s)
    PASS A1 flat timing, scan shift and four-state (991 s)

Verdict lines::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

No row of ``signoff/pending`` names a level, so every level ran with
``--release``, and all four pass. The top's ``goals`` (3 of 3, with
``synth_cells`` 27,082 against at most 28,000) and ``record`` (against the
figures that run ``split-step`` wrote to ``runs/signoff.csv``) pass. Its
figures line::

    synth_cells=27082 die_area_um2=95417 core_area_um2=94750 cell_area_um2=5527.1
    wire_length_um=3.471e+05 power_mw=301.71 period_ns=1 setup_slack_ns=0.013056
    hold_slack_ns=0.004324 timed_endpoints=31207 exceptions=9 excepted_endpoints=102

The build against run split-step
--------------------------------

Run ``split-step`` built the top from the RTL of 66340c4 in the working
build folder, on the 1.4 tile of run ``release-1.4``'s build. Commit 40f61db
changes no RTL, constraint or layout script after 66340c4.
``scripts/compare_builds.py`` compared every ``.odb``, ``.v``, ``.def``,
``.spef`` and ``.gds`` of the four levels between that build and this run's
and found ``44 files compared, 0 different or missing``. The figures of run
``split-step`` are therefore this run's, and the picture
``runs/pictures/tsa_top_split_step.png`` shows this run's top.

The top's build took 3,599 s against 6,239 s in run ``release-1.4``, most of
the difference in global route.

Own checks
----------

Every own check in the summary passed: the floorplan and scan check at both
levels (23 of 23 at the top), the clock tree reports, flat timing of both
levels' routed netlists (A0 +6.9 ps setup and +1.7 ps hold, A1 +8.1 ps and
+1.6 ps), the four-state runs on the RTL and the routed netlists, the scan
shift runs with the kit's cell models, the same three checks on the A1
netlists, and the hand-off views of each level and revision with their bad
inputs.
