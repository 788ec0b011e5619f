Run egress-select: the egress's one-hot selects, built and not closed
======================================================================

After the result lanes' lookup fix (runs record ``result-lookup``) the top's
own logic synthesized to 28,589 cells against the goal of at most 28,000, and
``tsa_top`` gave SIGNOFF OPEN on that goal alone (run ``top-1.4``). The
synthesis that keeps every module apart put the egress at 3,996 cells for 789
flops, with 1,089 buffers and inverters. Reading the flat netlist showed
why. The arriving beat's buffer number (``arrive_buffer``, two bits) and the
output register's source (``spare_count != 0`` and ``spare_read``) were
binary, so each of the 259 bits decoded them again: six cells for the
four-way word select and four for the three-way source select, about ten
cells a bit. ``arrive_buffer[0]`` alone drove a tree of 100 buffers and
``spare_read`` one of 58.

Fix
---

Commit 382f6d8 kept a one-hot register beside each binary select.
``arrive_select`` is loaded with the decoded grant in the same cycle as
``arrive_buffer``, and ``main_source`` (spare 0, spare 1, arriving beat) with
the decoded next values of the queue counters. Every data bit is then an
AND-OR of its sources. The binary registers stayed, for ``m_axis_tid`` and
the counters. Two assertions held each one-hot register equal to the decode
of its binary form in every cycle after reset.

Each assertion was seen to fail once, on a scratch copy of the tree with one
line spoiled, by the top's bench (``signoff run signoff/tsa_top.toml --only
bench``):

.. list-table::
   :header-rows: 1

   * - spoiled line
     - bench
   * - ``arrive_select <= 4'b0001 << arrive_buffer`` (the old buffer number)
     - runs ``stall`` and ``workload`` fail on the first assertion
   * - ``main_source`` from ``spare_read`` instead of ``spare_read_next``
     - runs ``apb_reset`` and ``stall`` fail on the second assertion

On the fixed RTL the top's bench passed 16 of 16, coverage passed, the
mutation run caught 29 of 30 with the same survivor as before (the response
queue mutant that ``make queue-proofs`` proves equivalent), and ``make
bench-probe`` passed, ``requant_stream`` at 256 cycles throughout.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - 53aabf9
     - 382f6d8
   * - egress, modules apart: cells, flops, buffers and inverters
     - 3,996, 789, 1,089
     - 2,384, 796, 741
   * - top, modules apart
     - 29,567
     - 27,948
   * - top's own cells, flat synthesis (goal at most 28,000)
     - 28,589
     - 26,525
   * - flops, flat synthesis
     - 6,135
     - 6,142

The flat count fell by 2,064, more than the egress's 1,612 with modules
apart, because ABC maps the rest of the top a few hundred cells differently
after any change (runs record ``top-cells``).

Layout
------

The top was built from synthesis at the pinned 12 threads on the 1.4 tile
(``make top-gds``), with the stage files of run ``top-1.4`` kept aside.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``top-1.4``
     - this build
   * - placement (ideal clocks), setup SS
     - -27.7 ps
     - -18.1 ps
   * - clock tree: setup SS, hold FF, hold buffers
     - +6.6 ps, +9.4 ps, 3,215
     - +11.0 ps, +9.1 ps, 3,312
   * - global route: setup SS, hold FF, hold buffers, overflow
     - -8.0 ps, +13.9 ps, 781, 0
     - +1.6 ps, +6.4 ps, 636, 0
   * - detailed route: markers by pass, time
     - 9,442 / 1,097 / 473 / 0, 2,221 s
     - 9,627 / 1,210 / 686 / 13 / 3 / 3 / 0, 2,095 s
   * - extracted route (6_final): setup SS, hold FF
     - +21.2 ps, +4.9 ps
     - -36.6 ps (TNS -62.4 ps), -5.9 ps
   * - ECO stage: setup SS, hold FF
     - +21.2 ps, +4.9 ps (nothing to repair)
     - -70.3 ps (TNS -828.7 ps), +1.8 ps

The failing paths after detailed route were the group that led run
``top-1.4`` at global route: lane 1's queue read pointer
(``g_lane[1].u_queue.read_pointer[0]``) through the lane's four-way read
mux, the split-K sum and the requantizer into
``g_buffer[0].result_values``. The pointer's placement buffer, a BUFx24,
drives 152 pins and 126 fF, and the first NAND2 after it takes 155.7 ps with
the wire. The egress change does not touch this path; in run ``top-1.4``
the same group went from -8.0 ps at global route to +21.2 ps after detailed
route, and here from +1.6 ps to -36.6 ps.

The ECO stage's electrical repair put a second BUFx24 after the first on
that net, which a session of our own showed at +12.6 ps with the new nets
unextracted, and the routed result was -70.3 ps. Its route first failed
twice, which led to commit 2c33f38:

- The first route's fresh check found 15 corner-spacing markers, 11 of them
  on the new buffer's net. A blockage the size of one marker covered the
  access to a NAND2's pin of the net ``_02872_``, and the second route
  shorted against it.
- With a marker over a cell of a routed net releasing its held net instead,
  the routes gave 15, 3 and 1 markers, and three routes were the limit.
- With five routes allowed, the fourth was clean, but the comparison with
  the routed DEF then found two clock leaf nets changed outside the ECO:
  the router had asked for them in the first route, and the later routes
  dropped them. Every later route now keeps them, and the fourth route was
  clean with the comparison passed (50 nets rerouted, 38 of them with
  changed pins, 19 cells added).

The A1 tile's ECO keeps its blockages and three routes. Its stage files,
built again after the change, are equal to those of its build before it
(``scripts/compare_builds.py``), and ``tsa_tile_a1`` gave SIGNOFF PASS, 29
passed. The 1.4 top's ECO stage, which routes nothing, also gave equal files.

Outcome
-------

No layout of commit 382f6d8 met setup, and there was no time in this stop
for another global and detailed route. The change was reverted (commit
0a17d68), so that the top's RTL is again that of run ``top-1.4``, whose
layouts are signed off (``tsa_top`` OPEN only on its cells goal,
``tsa_top_a1`` PASS). The build is kept outside the repository. Not tried:
a fanout limit on the lane queues' read pointers before detailed route, or
one-hot read pointers in the lane queues, which would shorten the failing
path and save cells in the same way as in the egress.
