Run split-step: lane queues that let split-K tiles run out of step
=================================================================

Split-K MATMULs whose four tiles reached their outputs out of step completed
266 cycles apart instead of 256, for as long as the run of split-K MATMULs
lasted (92.4 MACs per cycle). A MATMUL on one to three tiles with K from 2 to
12 ahead of the run started it, and so did a shift table write that held the
tiles for different times. One write then cost the stream 40 to 46 cycles,
and about 170 with sixteen split-K MATMULs behind it, against the 12 (and 8
more) that the interface note gave.

Cause
-----

A split-K beat leaves the lane queues only when all four hold it. A
four-slot lane queue lowered ``drain_ready`` as soon as one beat waited, and
the ready passes a register in the top and one in the tile, so a hold lasts
at least four cycles, and a held tile reads no strips. A tile that reached a
split-K row three or four cycles ahead was held for longer than its head start and
drained its next row behind the others, which then waited and were held in
turn. Behind a MATMUL of K = 12 on tiles 0 and 2 (run ``split_step``,
phase 1), every split-K output lost ten cycles in this way.
Tiles that start a split-K run in step never meet it.

Fix
---

Commit 66340c4 gives each lane queue seven places, a head register and six
slots. ``drain_ready`` stays high while at most three beats stay in the
queue after this cycle's pop, so four places serve the ready loop and three
take a head start. A lane up to three cycles ahead keeps its beats in the queue and
is never held. A lane further ahead waits for as many cycles as its head start, is
held for as many, and comes out of the hold within a cycle of the last lane
(specification, Result path, which also derives the new bounds after a
write).

A first version read the head through a seven-way AND-OR of the slots, as
the four-slot queue did. Its top placed at -12.4 ps (TNS -15.1 ps) at
ideal clocks, on the known group from a lane queue's read pointer through
the split-K sum and the requantizer into ``g_buffer[0].result_values``
(run ``egress-select`` placed at +43.5 ps). The build was stopped at the
clock tree stage. The head is now a register of its own, loaded from the
drain pins when the queue is empty or its one beat leaves and from the
oldest slot otherwise, so the sum starts at a flop. Every run of the
sign-off bench and the bench probe took the same number of cycles with
either version.

Checks on the RTL
-----------------

- ``signoff run signoff/tsa_top.toml --only lock,design,bench,coverage,mutants``:
  5 passed, bench 16 of 16, mutants 29 of 30 (20 of 20 in control logic),
  the same survivor as before.
- ``make bound-proofs``: both lane forms proven at induction length 2, with
  the harness at the new depth, and the copy with the watermark at 30 not
  proven (3 of 3).
- ``make bench-probe``: the new run ``split_step`` on A0 and A1, and the copy
  with four-slot queues rejected (twelve of twelve spoiled inputs):

.. list-table::
   :header-rows: 1

   * - phase
     - four-slot queues (the RTL before 66340c4)
     - seven places
   * - 1 to 4: a short MATMUL on some tiles, eight split-K MATMULs
     - every gap 266
     - every gap 256
   * - 5 to 7: two requantized, four split-K, write in the second's drain
     - cost 44, 46, 46 cycles
     - 4, 6, 4
   * - 8, 9: two requantized, sixteen split-K
     - 166, 164
     - 6, 2
   * - 10, 11: requantized and split-K in turn
     - 38, 40
     - 4, 4
   * - 12: six requantized
     - 10
     - 6

A0 and A1 give the same figures. The cost is the span from the phase's first
completion to its last, less 256 cycles for each MATMUL after the first, and
the bounds are 10 cycles, 17 where split-K MATMULs follow the write.
Scratch sweeps on the seven-slot version with the AND-OR head, which gives
the same cycles, moved the write over 200 positions in each of six starting
offsets and four command layouts (4,800 runs), and no write cost more than
6 cycles. The sweeps are not committed.

Layout
------

The top was built from synthesis on commit 66340c4 with ``make top-gds`` at
the pinned 12 threads, on the 1.4 tile, with run ``egress-select``'s stage
files kept aside. Placed cells and hold buffers are counted in each
database, without fill, taps, tiles and SRAMs, hold buffers by the names
that hold repair gives them.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``egress-select`` (f0de96f, 1.4)
     - this build (66340c4)
   * - top's own cells after synthesis (goal at most 28,000), flops
     - 25,635, 6,150
     - 27,082, 6,930
   * - placement (ideal clocks), setup SS
     - +43.5 ps
     - +3.5 ps (the core reset synchronizer to ``cmd_ready``)
   * - clock tree: setup SS, hold FF
     - +10.1 ps, +9.3 ps
     - +11.2 ps, +9.5 ps
   * - global route: setup SS, hold FF, overflow, time
     - -4.5 ps, +12.3 ps, 0, 3,309 s
     - +5.1 ps, +14.0 ps, 0, 460 s
   * - detailed route: markers by pass, time
     - 9,819 / 1,360 / 1,017 / 29 / 0, 2,444 s
     - 10,516 / 1,372 / 956 / 23 / 5 / 5 / 0, 2,397 s
   * - extracted route (6_final): setup SS, hold FF
     - +2.4 ps, +5.6 ps
     - +13.0 ps, +5.2 ps
   * - ECO stage: cells added, nets routed, routes
     - 3 buffers and one pin swap, 11 nets, 3 routes
     - 5 buffers for slew, 9 nets, 2 routes
   * - ECO stage: setup SS, hold FF
     - +16.0 ps, +5.6 ps
     - +13.1 ps, +4.3 ps
   * - placed cells, hold buffers
     - 32,185, 4,021
     - 35,263, 5,541
   * - wire length (sign-off)
     - 337,469 um
     - 347,103 um

The worst routed setup path now runs from
``g_buffer[1].u_requant.beat_shift`` through the requantizer into the
packing slots of ``g_buffer[1]``, and the ECO stage's report lists no lane
queue path among its three worst. Global route took 460 s against 3,309 s;
the cause of the earlier time was not traced. The hold buffers rose by 1,520, with the 780 new flops
written from the tiles' drain pins, whose launch counts from the tiles'
clock pins; the split by net was not traced. The picture
``runs/pictures/tsa_top_split_step.png`` is this build's 6_final stage.

CI
--

``.ci/run`` ran from a fresh clone of commit 66340c4 with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, beside the top's detailed
route at 12 threads. The clone had no lock beside it, so the lock steps
compared nothing. It ended ``13 passed, 0 failed`` in 593 s: tile-flow 216,
top-early 114; top-function 226, tile-function 142, requant-proofs 22,
tile-early 28, tile-floorplan 3, bad-cases 61; a1-top-function 274,
a1-tile-function 161, bench-probe 155 (with the run ``split_step`` on A0
and A1 and the twelfth spoiled copy).

Release
-------

``make signoff`` from a clean clone of commit 40f61db built the same 44
stage files byte for byte and gave SIGNOFF PASS at all four levels with
``--release`` (runs record ``release-1.5``).

A second run from a fresh clone of commit 34fe293, with nothing beside it,
ended ``13 passed, 0 failed`` in 522 s: tile-flow 145, top-early 94;
top-function 183, tile-function 124, requant-proofs 19, tile-early 28,
tile-floorplan 3, bad-cases 57; a1-top-function 231, a1-tile-function 140,
bench-probe 148.
