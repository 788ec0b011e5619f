Run ci-1.3: make ci from a fresh clone, with the machine to itself
==================================================================

``.ci/run`` from a fresh clone of commit 3c7f263 under ``/var/cache``,
started under ``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set and an empty ``HOME``, on the machine of 15 cores and
48 GB with no other job running (load average under 1 when it started). It
ended ``13 passed, 0 failed`` with ``ci: 915 s``, within the aim of 20
minutes (1,200 s); 1.2's steps in series took 1,656 s (runs record
``release-1.2``).

Step times from ``build/ci/steps.txt``, by lane (``flow/ci.mk``):

.. list-table::
   :header-rows: 1

   * - lane
     - steps (s)
     - sum (s)
   * - tile, 8 threads
     - tile-flow 441, top-early 245
     - 686
   * - main, 4 cores
     - top-function 439, tile-function 185, requant-proofs 83 (with the
       response queue proof), tile-early 64, tile-floorplan 4, bad-cases 69
     - 844
   * - A1, 3 cores
     - a1-top-function 579, a1-tile-function 198, bench-probe 129 (with the
       ``watermark`` run)
     - 906

The A1 lane sets the time: 906 of the 915 s. The two steps of ``.ci/run``
before ``make ci`` (packages and tools) and the summary take the rest. The run that timed 810 s
for commit 2b9c40f ran at ``nice -n 10`` beside other jobs and had neither
the queue proof nor the probe's ``watermark`` run, so the two figures are
not comparable step by step.
