Run ci-1.4: CI from a fresh clone during the tile respin
========================================================

``.ci/run`` ran from a fresh clone of commit a8b9248 with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. The top's global route
and repair ran beside it, mostly on one thread. The clone had no lock beside
it, so the lock steps compared nothing. It ended ``13 passed, 0 failed`` in
1,070 s (``real 17m50s``), within the aim of 1,200 s.

.. list-table::
   :header-rows: 1

   * - lane
     - steps (s)
     - sum (s)
   * - tile, 8 threads
     - tile-flow 430, top-early 233
     - 663
   * - main, 4 cores
     - top-function 410, tile-function 228, requant-proofs 62, tile-early
       76, tile-floorplan 5, bad-cases 141
     - 922
   * - A1, 3 cores
     - a1-top-function 522, a1-tile-function 277, bench-probe 265
     - 1,064

Against run ``ci-1.3`` (915 s with the machine to itself), the bench probe
took 265 s against 129 s, since it now runs ``fill_wait`` in both revisions
with five more spoiled copies, and bad-cases 141 s against 69 s, with the six
spoiled spare placements. The proofs step includes ``make fill-proofs``. The
run was not repeated with the machine to itself.
