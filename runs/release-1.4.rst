Run release-1.4: make signoff from a clean checkout of release 1.4
==================================================================

``make signoff`` (``scripts/whole_signoff.sh``) from a fresh clone of commit
d9e9bf5, with the specification's lock beside it and an empty build folder,
on the machine of 15 cores and 48 GB. Started 14:19:15 UTC, ended 17:04:06
UTC (2 h 45 min), exit 0. Two short scripted scans of the build folders ran
beside it. Nothing else ran.

Summary
-------

``build/final_checks/summary.txt``::

    release bars: on for tsa_tile
    release bars: on for tsa_tile_a1
    release bars: on for tsa_top
    release bars: on for tsa_top_a1
    PASS tile build (1166 s)
    PASS tile signoff (1063 s)
    PASS tile floorplan and scan (12 s)
    PASS A1 tile build (488 s)
    PASS A1 tile signoff (889 s)
    PASS top build (6239 s)
    PASS top floorplan and scan (27 s)
    PASS clock trees (0 s)
    PASS A1 top build (167 s)
    PASS flat timing (342 s)
    PASS four-state (61 s)
    PASS scan shift (533 s)
    PASS top signoff (1439 s)
    PASS A1 top signoff (1421 s)
    PASS views (1022 s)
    PASS A1 flat timing, scan shift and four-state (898 s)

Verdict lines::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

No row of ``signoff/pending`` names a level, so every level ran with
``--release``, and all four pass. The top's ``goals`` (3 of 3, with
``synth_cells`` 25,635 against at most 28,000) and ``record`` (18 of 18,
against the figures that run ``egress-select`` wrote to ``runs/signoff.csv``)
pass. Its figures line::

    synth_cells=25635 die_area_um2=95417 core_area_um2=94750 cell_area_um2=5029.1
    wire_length_um=3.3747e+05 power_mw=301.33 period_ns=1 setup_slack_ns=0.016042
    hold_slack_ns=0.00563 timed_endpoints=28063 exceptions=9 excepted_endpoints=102

``gatesim`` ran the 12 bench runs on the synthesized and the routed netlist
at each level (24 of 24). ``mutants`` caught 29 of 30 at the top (20 of 20 in
control logic) and 27 of 30 in the tile (17 of 20 in control logic, row
``mutants:tile_control``).

The build against run egress-select
-----------------------------------

Run ``egress-select`` built the 1.4 top from the RTL of f0de96f, its ECO
stage on 2c33f38. Commit d9e9bf5 changes no RTL, constraint or layout script
after them (flat timing changed in 32ae54e, the rest is documents).
``scripts/compare_builds.py`` compared every ``.odb``, ``.v``, ``.def``,
``.spef`` and ``.gds`` of the four levels between that build and this run's
and found ``44 files compared, 0 different or missing``. The figures of run
``egress-select`` are therefore this run's, and the picture
``runs/pictures/tsa_top_1.4_egress.png`` shows this run's top.

The top's global route took 47 minutes (14:48 to 15:35) and the detailed
router 37 minutes by its own count (``DRT-0267``), beside the tile's lanes.

Own checks
----------

Every own check in the summary passed: the floorplan and scan check at both
levels (23 of 23 at the top), the clock tree reports, flat timing of both
levels' routed netlists, the four-state runs on the RTL and the routed
netlists, the scan shift runs with the kit's cell models, the same three
checks on the A1 netlists, and the hand-off views of each level and
revision. Flat timing (``build/tsa_top/reports/flat_*.txt``)::

    flat_func_SS.txt:  worst setup 16.0 ps   worst hold 22.1 ps
    flat_func_FF.txt:  worst setup 204.5 ps  worst hold 3.9 ps
    flat_shift_SS.txt: worst setup 747.2 ps  worst hold 22.1 ps
    flat_shift_FF.txt: worst setup 837.9 ps  worst hold 3.9 ps

Not done here
-------------

- Four of the project's own targets stay missed, each in ``signoff/pending``:
  the tile's and the whole engine's workload power (65.62 mW against 65.40
  mW, 301.33 mW against 300.3 mW), the top's hold buffers (4,021 against
  3,601) and the tile's mutants in control logic (17 of 20 against 20 of 20).
  They are the project's own targets, beyond the command's bars, so they do
  not stop the verdicts.
- The waits and holds after a shift table write (interface note, Hold and
  Throughput) are derived in the specification and were run only in scratch
  benches, and no run of the sign-off bench writes the table while
  requantized outputs drain.
