Run egress-select: one-hot selects in the egress and the lane queues
=====================================================================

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
     - all 12 runs fail on the first assertion
   * - ``main_source`` from ``spare_read`` instead of ``spare_read_next``
     - 9 of the 12 runs fail on the second assertion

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
that net, which an OpenROAD run of our own showed at +12.6 ps with the new nets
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

Second build
------------

The first build's change was reverted (commit 0a17d68) while the failing
path was read, and then brought back (commit 0c45708) with its cause
removed. Each lane queue read its head through a four-way mux picked by a
binary read pointer, and the placement buffer of one pointer bit drove 152
pins of both mux levels. Commit f0de96f makes the read pointer one-hot, so
that each bit picks one slot's 65 bits in an AND-OR, with an assertion that
the pointer stays one-hot. A scratch copy whose rotation drops the top bit
failed all 12 runs of the bench on it. On the
RTL the top's bench passed 16 of 16, coverage passed, mutants caught 29 of
30 with the same survivor, the bench probe passed and ``make bound-proofs``
passed 3 of 3. The lane queues fell from 2,976 to 2,448 cells (modules
apart) and the flat synthesis to 25,635 cells for 6,150 flops.

The top was built again from synthesis on commit f0de96f, at 12 threads,
in a folder of its own, and took the place of the first build's files once
its ECO stage had passed. Hold buffers are counted here as the database's
instances that hold repair named (``hold*``); the stages' log lines give
fewer, 2,887 for this build, and a count of run ``top-1.4``'s database gives
4,342 where its record gave 3,996 from the log lines.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``top-1.4`` (53aabf9)
     - second build (f0de96f)
   * - top's own cells after synthesis (goal at most 28,000)
     - 28,589
     - 25,635
   * - placement (ideal clocks), setup SS
     - -27.7 ps
     - +43.5 ps
   * - clock tree: setup SS, hold FF
     - +6.6 ps, +9.4 ps
     - +10.1 ps, +9.3 ps
   * - global route: setup SS, hold FF, overflow, time
     - -8.0 ps, +13.9 ps, 0, 1,672 s
     - -4.5 ps, +12.3 ps, 0, 3,309 s
   * - detailed route: markers by pass, time
     - 9,442 / 1,097 / 473 / 0, 2,221 s
     - 9,819 / 1,360 / 1,017 / 29 / 0, 2,444 s
   * - extracted route (6_final): setup SS, hold FF
     - +21.2 ps, +4.9 ps
     - +2.4 ps, +5.6 ps
   * - ECO stage: cells added, nets rerouted, routes
     - 0, 0, none
     - 3 buffers for slew and one pin swap, 11 nets (4 of them held nets
       that markers named), 3 routes
   * - ECO stage: setup SS, hold FF
     - +21.2 ps, +4.9 ps
     - +16.0 ps, +5.6 ps
   * - placed cells, without fill and taps
     - 35,411
     - 32,182
   * - hold buffers in the database (clock tree stage, global route)
     - 4,342
     - 4,021 (2,869, 1,152)
   * - detailed route wire length
     - 333,958 um
     - 337,464 um
   * - clock insertion delay at the flops, SS, routed (mean)
     - 523.6 ps
     - 515.8 ps

The worst setup path at the clock tree stage still runs from a lane queue's
read pointer (``g_lane[2].u_queue.read_slot[0]``) through the split-K sum
and the requantizer to ``g_buffer[0].result_values``, but the pointer's
buffer now drives 31 pins, and the group went from -4.5 ps at global route
to +2.4 ps after detailed route. Global route took 3,309 s against 1,672 s, most of it in hold repair
with many legalization rounds; the cause was not traced.

Sign-off and own checks
-----------------------

The first ``tsa_top`` run on the second build (``--record``) passed 27
checks and failed two, both of bookkeeping: ``levels``, since the tile's
sign-off report predates the changed top RTL that its inputs list, and
``goals``, since nothing failed any more under the pending row of the cells
goal. The row was removed, the tile and the A1 tile were signed off again
on unchanged databases, and the top was signed off again. The A1 top was
signed off with ``--record``, which wrote its new figures into
``runs/signoff.csv``:

::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run ``top-1.4``
     - second build
   * - setup SS, hold FF, A0 and A1
     - +21.2 ps, +4.9 ps
     - +16.0 ps, +5.6 ps
   * - port skew on ``clk`` (SS), clock slew (TT)
     - 37.2 ps, 25.3 ps
     - 20.4 ps, 25.9 ps
   * - static IR drop, VDD and VSS
     - 1.38%
     - 1.21%, 1.07%
   * - power on the workload at TT, all levels
     - 301.31 mW
     - 301.33 mW
   * - mutants, top
     - 29 of 30
     - 29 of 30, the same survivor

Own checks on A0: flat timing gave +16.0 ps of setup at SS and +3.9 ps of
hold at FF in func (+747.2 and +3.9 ps in shift), once it read the SDC
again after the parasitics (commit 32ae54e). Its first run, with the SDC
read before them alone, gave -10.2 ps of hold from ``cmd_data`` into the
command input registers, because the port budgets' reference register was
picked from clock arrivals without wire delay. ``make four-state-final``
and ``make scan-shift-kit`` passed, with the spoiled tile netlists rejected,
and the floorplan and scan check of the routed top passed its 23 checks.

Own checks on A1 (``make top-a1-checks``, the A1 tile in every place):
flat timing gave +16.0 ps of setup at SS and +4.0 ps of hold at FF in func
(+747.2 and +4.0 ps in shift), scan shift with the kit's models passed at
both levels with its three spoiled netlists rejected, and four-state passed
on the A1 RTL and netlists and rejected its bad input. ``make views`` wrote
the views of both levels and revisions again, and every one passed its
checks, with the spoiled Liberty files rejected.

Outcome
-------

The top's own logic is 25,635 cells after synthesis against the goal of at
most 28,000, and both tops are signed off on commit f0de96f. The first
build's RTL was reverted once (commit 0a17d68) and brought back with the
lane queues' fix; its database is kept outside the repository. Not tried:
the same one-hot form for the other binary-selected queues of the top (the
response queue and the sequencer's read pointers drive trees of 22 and 20
buffers after synthesis).

Picture
-------

.. image:: pictures/tsa_top_1.4_egress.png

The routed top of the second build (``reports/6_final.png`` of the routing
stage, drawn by ``flow/common/picture.tcl``).
