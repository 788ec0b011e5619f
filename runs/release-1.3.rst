Run release-1.3: make signoff from a clean checkout of release 1.3
==================================================================

``make signoff`` (``scripts/whole_signoff.sh``) from a fresh clone of commit
3c7f263, with the specification's lock beside it and an empty build folder,
on the machine of 15 cores and 48 GB. Started 09:55:17 UTC, ended 14:04:43 UTC
(4 h 9 min), exit 0. A formal proof job of one process at the lowest
priority ran beside it from about 10:30, and the build comparison below at
13:15; nothing else ran.

Summary
-------

``build/final_checks/summary.txt``::

    release bars: on for tsa_tile
    release bars: on for tsa_tile_a1
    release bars: on for tsa_top
    release bars: on for tsa_top_a1
    PASS tile build (2526 s)
    PASS tile signoff (1917 s)
    PASS tile floorplan and scan (18 s)
    PASS A1 tile build (780 s)
    PASS A1 tile signoff (1524 s)
    PASS top build (8245 s)
    PASS top floorplan and scan (34 s)
    PASS clock trees (0 s)
    PASS A1 top build (271 s)
    PASS flat timing (491 s)
    PASS four-state (127 s)
    PASS scan shift (979 s)
    PASS top signoff (2267 s)
    PASS A1 top signoff (2269 s)
    PASS views (1563 s)
    PASS A1 flat timing, scan shift and four-state (1655 s)

Verdict lines::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

No row of ``signoff/pending`` names a level, so every level ran with
``--release``, and all four pass. The top's
``goals`` (3 of 3: ``synth_cells`` 27,946 against at most 28,000, the die
at most 96,300 um2 and 96 MACs per cycle) and ``record`` (18 of 18, against the figures that run
``top-1.3`` wrote to ``runs/signoff.csv``) pass. Its figures line::

    synth_cells=27946 die_area_um2=96300 core_area_um2=95629 cell_area_um2=5068.1
    wire_length_um=3.3637e+05 power_mw=300.35 period_ns=1 setup_slack_ns=0.007754
    hold_slack_ns=0.006166 timed_endpoints=28003

``gatesim`` ran the 12 bench runs on the synthesized and the routed netlist
at each top (24 of 24), and ``mutants`` at the top caught 28 of 30 and 20 of
20 in control logic.

The build against run top-1.3
-----------------------------

Run ``top-1.3`` built the 1.3 top from the RTL, constraints and flow of
commit 486ddcc, and 3c7f263 changes none of them. ``scripts/compare_builds.py``
compared every ``.odb``, ``.v``, ``.def``, ``.spef`` and ``.gds`` of the four
levels between that build and this run's (SPEF without its ``*DATE`` line,
GDS without the times in its library and structure records):

.. list-table::
   :header-rows: 1

   * - level
     - files the same
   * - ``tsa_tile``
     - 15 of 15: ``1_synth.v`` to ``6_final`` (odb, v, def, spef, gds)
   * - ``tsa_top``
     - 19 of 19: ``1_synth.v`` to ``7_eco`` (odb, v, def, spef; gds of
       ``7_eco``)
   * - ``tsa_tile_a1``
     - 5 of 5: ``6_final`` (odb, v, def, spef, gds)
   * - ``tsa_top_a1``
     - 5 of 5: ``6_final`` (odb, v, def, spef, gds)

``44 files compared, 0 different or missing``. The tile's ``6_final.odb``
has release 1.1's md5 (``2296cd47fa1c1089fa111623532ae865``) and the top's
``7_eco.odb`` is ``9ad86e3d342ffe5d0e20ea9367925615`` in both builds. The
figures of run ``top-1.3`` are therefore this run's, and the picture
``runs/pictures/tsa_top_1.3.png`` shows this run's top.

Before and after
----------------

Release 1.2's figures are those of run ``top-1.1`` (run ``release-1.2``
rebuilt that top byte for byte). Cells and flops by unit are from a
synthesis that keeps every module apart (specification, Top size); hold
buffers by group from an OpenSTA session on the ECO stage's database and
parasitics (run ``top-1.3``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - fill router, cells (flops)
     - 5,247 (1,111)
     - 5,247 (1,111)
   * - ingress
     - 904 (195)
     - 924 (195)
   * - command and sequencer
     - 3,930 (764)
     - 3,189 (764)
   * - lane control and queues
     - 4,712 (1,468)
     - 4,828 (1,468)
   * - reduction and requantizer
     - 6,954 (782)
     - 6,946 (482)
   * - result path and FIFOs
     - 4,628 (1,344)
     - 4,140 (1,268)
   * - egress
     - 3,996 (789)
     - 3,996 (789)
   * - APB, top and resets
     - 235 (74)
     - 235 (74)
   * - top's own cells after flat synthesis (goal at most 28,000)
     - 29,923 (6,511 flops)
     - 27,946 (6,135 flops)
   * - placed cells at the top, without fill and taps
     - 35,939
     - 33,432
   * - hold buffers, all
     - 4,059
     - 3,343
   * - hold buffers: ``s_axis_tdata``, ``cmd_data``, other inputs
     - 1,682, 260, 82
     - 1,193, 123, 28
   * - hold buffers: scan, result buffer inputs, tile outputs, register to
       register
     - 746, 1,081, 84, 124
     - 779, 1,048, 85, 87
   * - wire length
     - 337,872 um
     - 336,356 um
   * - workload power at TT, all levels (the top's own)
     - 300.6 mW (39.0 mW)
     - 300.3 mW (38.7 mW)
   * - setup (SS), hold (FF) at sign-off
     - +19.2 ps, +4.8 ps
     - +7.8 ps, +6.2 ps
   * - flat timing, setup (SS), hold (FF)
     - +19.2 ps, +4.8 ps
     - +10.0 ps, +6.2 ps
   * - port skew on ``clk`` (SS), clock latency (SS)
     - 26.4 ps, 454 ps
     - 22.3 ps, 479 ps
   * - static drop, VDD and VSS
     - 1.39%, 1.24%
     - 1.39%, 1.24%
   * - top die
     - 96,299.6 um2
     - 96,299.6 um2
   * - route times at 12 threads: global with repairs, detailed
     - 4 min, 32 min (run ``top-1.1``, earlier machine)
     - 29 min, 74 min (this run, beside the tile lanes)

Global route took 29 minutes, most of it in hold repair, and the detailed
router 71 minutes by its own count (``DRT-0267``), with 10,215 markers after
its first pass and none after the last.

Own checks
----------

Every own check in the summary passed: the floorplan and scan check at
both levels, the clock tree reports, flat timing of both levels' routed
netlists (func and shift, SS and FF), the four-state runs on the RTL and
the routed netlists, the scan shift runs with the kit's cell models, the
same three checks on the A1 netlists, and the hand-off views of each level
and revision (``make views``), which were not built in run ``top-1.3``.
Flat timing gave the figures of run ``top-1.3``
(``build/tsa_top/reports/flat_*.txt``)::

    flat_func_SS.txt:  worst setup 10.0 ps, tns 0.0 ps   worst hold 12.0 ps
    flat_func_FF.txt:  worst setup 209.2 ps              worst hold 6.2 ps
    flat_shift_SS.txt: worst setup 761.4 ps              worst hold 12.0 ps
    flat_shift_FF.txt: worst setup 853.4 ps              worst hold 6.2 ps

The four-state and scan shift checks at both revisions and the views'
Liberty check also ran their spoiled inputs here, and each was rejected
(for example ``four-state bad: FAIL: m_axis_tvalid unknown at 61.600 ns``
on A1, and the three scan shift copies with a cut, tied or floating chain).
The step times are those of this machine with the lanes side by side, and
the top's build (8,245 s) set the length of the run.

Not done here
-------------

- The top's mutation run leaves 28 of 30 caught, one fewer than 1.2 (row
  ``mutants:top_survivors``); the new survivor is proven equivalent by
  ``make queue-proofs``.
- The result buffer bound was derived, not proven, at the release commit.
  A proof on one lane (``make bound-proofs``, runs record
  ``result-buffer``) landed after this run and changes no design file. No
  run of the sign-off bench reaches the watermark.
