Run ci-1.4b: CI from a fresh clone with the result path's lookup fix
====================================================================

``.ci/run`` ran from a fresh clone of commit 41e9e9a with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. The top's global route and
repair (mostly one thread) and the A1 tile's sign-off (2 jobs) ran beside
it. The clone had no lock beside it, so the lock steps compared nothing. It
ended ``13 passed, 0 failed`` in 549 s, within the aim of 1,200 s.

.. list-table::
   :header-rows: 1

   * - lane
     - steps (s)
     - sum (s)
   * - tile, 8 threads
     - tile-flow 203, top-early 104
     - 307
   * - main, 4 cores
     - top-function 195, tile-function 131, requant-proofs 20, tile-early
       32, tile-floorplan 3, bad-cases 64
     - 445
   * - A1, 3 cores
     - a1-top-function 250, a1-tile-function 151, bench-probe 145
     - 546

Every step took about half its time in run ``ci-1.4`` (1,070 s), which ran
on the machine of that session beside a busier global route, so the two
totals do not compare the commits. The bench probe now also runs
``requant_stream`` and an eleventh spoiled copy.

A second run from a fresh clone of commit ad739ba, with the A1 top's flat
timing, scan shift and four-state runs beside it, ended ``13 passed, 0
failed`` in 574 s: tile-flow 165, top-early 101; top-function 177,
tile-function 130, requant-proofs 27, tile-early 33, tile-floorplan 3,
bad-cases 62; a1-top-function 233, a1-tile-function 161, bench-probe 177.

A third run from a fresh clone of commit e35cedf, with the one-hot selects
of the egress and the lane queues (runs record ``egress-select``), ran
beside the sign-off of the tile and the A1 tile (5 and 4 jobs) and ended
``13 passed, 0 failed`` in 640 s: tile-flow 274, top-early 126;
top-function 270, tile-function 148, requant-proofs 22, tile-early 29,
tile-floorplan 2, bad-cases 62; a1-top-function 322, a1-tile-function 166,
bench-probe 148.
