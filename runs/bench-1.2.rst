Run bench-1.2: the bench of release 1.2
=======================================

Release 1.2 changes the bench, its cases and its proofs, not the design: the
RTL, constraints and flow scripts are those of release 1.1 (commit b5a3eab;
``git diff b5a3eab 1ba3c60`` lists no file under ``rtl/``, ``constraints/``,
``flow/tile``, ``flow/top``, ``flow/common`` or ``flow/views`` and leaves
``eco/a1_rtl.patch`` as it was). The figures below are from benches built
with Verilator from commits b5a3eab (1.1) and 1ba3c60 (1.2), each run alone
from the project's root, and from ``make ci`` of a fresh clone of 1ba3c60;
the netlist runs are those of run ``release-1.2``.

Held fill in A1
---------------

In 1.1, ``stall_a1`` stalled the egress on a fixed rhythm, 64 cycles in 256
from offset 192, and needed a beat waiting at the egress in every stall
window inside the fill. Its K = 8 commands leave the egress idle 4 cycles in
16, so a stall that starts in such a gap begins late and the run fails with
no fault in the design.

The 1.2 bench adds the egress mode ``PERIODIC_ON_BEAT`` (4) to the A1 bench
(``eco/a1_tb.patch``). ``m_axis_tready`` falls at offset 192 of each period
of 256 cycles as before, but the 64 stalled cycles are counted from the first
cycle in which a beat waits, so a window always opens on an offered beat.
``MEASURE_HELD_FILL`` checks that every period inside the fill stalled the
egress in exactly 64 cycles, and fails when the case names another mode. The
figure is still ``fill_strips_per_cycle`` over the cycles s + 16 to e of each
stall window, and the case's bar is still 1.0. ``stall_a1``'s case changed
only in that field of its measured phase (egress mode 2 to 4), written by the
case generator.

Phase probe (``make phase-probe``, ``scripts/phase_probe.sh``): each form
runs ``stall_a1`` with the commands and ingress beats of its measured phase
held back by S cycles, S = 0 to 63, so that the results meet the stall
windows at every phase of the 16-cycle command rhythm, four times over. The
hold-back is a probe edit of the bench copy (plusarg ``+shift``) that the
script makes and checks; the committed bench has no such knob. Run on
1ba3c60's tree, three jobs at a time beside the release run:

.. list-table::
   :header-rows: 1

   * - form
     - RTL
     - bench and case
     - pass
     - figure
     - shifts that fail
   * - current
     - 1.1 (A1)
     - 1.2
     - 64 of 64
     - 1.000 at all
     -
   * - release-1.1
     - 1.1 (A1)
     - 1.1
     - 48 of 64
     - 1.000 at all
     - 12-15, 28-31, 44-47, 60-63
   * - top-cells
     - top of 8e87e34, A1 tile
     - 1.2
     - 64 of 64
     - 1.000 at all
     -
   * - top-cells-1.1
     - top of 8e87e34, A1 tile
     - 1.1
     - 48 of 64
     - 1.000 at all
     - 0, 1, 14-17, 30-33, 46-49, 62, 63
   * - a0
     - A0
     - 1.2, held to A1's bar
     - 0 of 64
     - 0.493 (14), 0.500 (40), 0.507 (10)
     -  all, "fill rate ... below 1.00"

Every failure of the two 1.1 forms is the old case's own check, "no egress
beat waited in N of 256 (or 320) cycles with m_axis_tready low, so a stall
began late"; the held fill itself measured 1.000 at every shift. At shift 0,
which is what the bench runs, the 27,794-cell top of commit 8e87e34 fails
the 1.1 case (as runs record ``top-cells`` found) and passes the 1.2 case;
1.1's own RTL passes both. The 1.2 case opens 4 stall windows inside the
fill at 50 shifts and 5 at 14, each at 1.000. A0 fills at half rate whatever
the phase, so the run separates the revisions at every shift.

The A0 run ``stall`` (egress mode ``PERIODIC``, ``MEASURE_STALL``, bar 0.45)
was probed the same way, with the bench of 1ba3c60 on the A0 RTL: it passes
at 64 of 64 shifts, the egress offered a beat in every measured cycle at
every shift (240 of 240 at 7 shifts, 288 of 288 at 57), and the figure is
0.493 at 12 shifts, 0.500 at 41 and 0.507 at 11. It does not have
``stall_a1``'s exposure, so its case is unchanged. Its figure rests on the
phase by one beat in six windows: a bar of exactly 0.50 would fail at 12
shifts, while the case's bar is 0.45.

Fill order in A0 (review row N2)
--------------------------------

The new A0 run ``fill_order`` (case generator seed 113) sends a unicast
FILL, then a one-beat broadcast and a one-beat unicast to one tile right
behind it; the unicast rewrites the word that the broadcast wrote on the
target, so its strip must land after the broadcast's. Waiting MATMULs read
back every word written, on every tile, and the model checks every result.

- Phase 1, 16 trials: the broadcast beat is held until the first FILL has
  completed, so both store entries are free when it arrives. The case marks
  the unicast beat (bit 257 of its ingress row), and the bench checks that
  each marked beat was taken in the cycle after the beat ahead of it and that
  the beat ahead met the rule that promises a free entry (no FILL open, a
  beat owed after it). Bench: 16 of 16 marked beats in the next cycle.
- Phase 2, 24 trials: the broadcast follows the first FILL's beats while the
  target still takes their strips, and the first FILL's first beat waits 4
  or 5 cycles after the last completion of the trial before, so that the
  target's ``fill_ready`` can be low at either write phase of the tile. These
  beats are not marked. Bench: 16 unicast beats taken in the cycle after a
  broadcast beat.

``make bench-probe`` binds monitors into the RTL and counts, for every
unicast beat taken in the cycle after a broadcast beat, the target tile's
``fill_ready`` in that cycle: 8 with it low and 24 with it high. In the
order of the probe's lines, the 16 pairs of phase 1 all met a high
``fill_ready`` and the 16 of phase 2 split 8 low and 8 high. A run without such pairs (``fills``, given as a spoiled
input) fails the count.

Result buffer watermark (review row N6)
---------------------------------------

The state of N6 cannot be reached. A stalled egress holds every tile three
cycles after the stall begins, and an unstalled egress takes a beat in every
cycle, which is as much as the four drains deliver; so no result buffer
fills while the tiles run. Two checks show it in every run:

- The bench counts, per ``m_axis_tid``, the outputs of accepted MATMULs
  whose last egress beat has not left (a split-K output counts on lane 0),
  which bounds the lane's buffer from above, and fails above 30, the
  watermark. Peaks of that bound, lanes 0 to 3, with the bench of 1ba3c60:

  .. list-table::
     :header-rows: 1

     * - run
       - A0
       - A1
     * - products
       - 13/13/12/13
       - 13/13/12/13
     * - requant
       - 11/3/5/3
       - 11/3/5/3
     * - fills
       - 4/5/4/5
       - 4/5/4/5
     * - backpressure
       - 11/7/9/7
       - 11/7/9/7
     * - burst
       - 13/13/13/13
       - 13/13/13/13
     * - queues
       - 12/12/12/12
       - 13/13/13/13
     * - fill_order
       - 2/2/2/2
       - 2/2/2/2
     * - malformed
       - 10/6/10/7
       - 10/6/10/7
     * - core_reset
       - 10/6/6/6
       - 10/6/6/6
     * - apb_reset
       - 11/7/9/9
       - 11/7/9/9
     * - stall / stall_a1
       - 12/12/12/12
       - 12/12/12/12
     * - workload
       - 6/6/6/6
       - 6/6/6/6

- ``make bench-probe`` (in CI) reads each result buffer's own count inside
  the RTL: the watermark never held a lane in any run, and the peak was 2
  output tiles in every run but ``requant`` and ``workload`` (1). A copy
  with a watermark of one tile (``tests/cases/probe_bad``) is seen holding
  a lane (in ``queues``, 3,583 cycles) and fails.

The bench bound is an over-approximation from the ports (up to 13 against
an inside count of 2), so it fails only a design that could come near the
watermark. The specification (Result path) now says that the watermark never
acts and that it, its term in ``drain_ready`` and the 32-entry depth of the
output-kind FIFO that it sizes (303 cells a lane) serve no function. The
design is not changed in this release.

Tile mutant of the command take
-------------------------------

Tile mutant 23 holds ``read_issue & last_strip`` at 0 in
``command_taken`` (``rtl/tile/tsa_tile_sequencer.sv``), so a tile moves its
next command into execution one cycle after its predecessor's last read
instead of in that cycle. The bench of 1ba3c60 was run on a copy of the RTL
with that edit, in A0 and in A1:

.. list-table::
   :header-rows: 1

   * - run
     - cycles, RTL
     - cycles, mutant
   * - products
     - 5,442
     - 5,445
   * - backpressure
     - 3,690
     - 3,601
   * - queues (A0 / A1)
     - 6,861 / 6,848
     - 6,871 / 6,858
   * - malformed
     - 1,627
     - 1,637
   * - core_reset
     - 5,507
     - 5,547
   * - stall_a1
     - 4,868
     - 4,800

Every run passes on the mutant, the other runs take the same number of
cycles, and every figure is the same: scatter 1.000 beat per cycle, held
fill 0.500 (A0) and 1.000 (A1), 96 MACs per cycle. The command still issues
its first read in the next even cycle, so the first strip reaches the array
edge as before (the RTL assertions of the timing points hold in every run),
a tile output still leaves within 24 cycles, and the sustained rate of
``workload`` is unchanged. Only the tile's command ready moves, and with it
the cycles in which the top accepts later commands. No figure that the
specification states separates the mutant, so the specification (Timing
points) now says that the take cycle is free within those bounds, and the
survivor stays listed with that reason.

Requantizer proofs
------------------

``make requant-proofs`` (``formal/requant_proofs.sh``, in CI, 2 s) runs two
Yosys SAT proofs on the requantizer as it stands in ``rtl/top``:

- equal to the 1.0 form (``formal/tsa_requantizer_1_0.sv``, the requantizer
  of commit 43279a4): the whole value when not saturating, the INT8 byte
  when saturating, since 1.0 sign-extended it;
- exact rounding of the shifted 33-bit sum, saturated to INT8, against
  ``formal/tsa_requant_exact.sv``, which divides without the sticky bit.

Both pass. Each is then run on a copy with the negative-tie term removed from
the rounding and must find a counterexample: the first at value -416, shift 6,
the second at value -5,210,112, shift 16. A proof that ends without a
verdict fails the target.

Runs, cycles, mutants and coverage
----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - cycles 1.1
     - cycles 1.2
   * - products
     - 5,442
     - 5,442
   * - requant
     - 60,509
     - 60,509
   * - fills
     - 4,605
     - 4,605
   * - backpressure
     - 3,690
     - 3,690
   * - burst
     - 9,156
     - 9,156
   * - queues (A0 / A1)
     - 6,861 / 6,848
     - 6,861 / 6,848
   * - fill_order
     - (none)
     - 3,612
   * - malformed
     - 1,627
     - 1,627
   * - core_reset
     - 5,507
     - 5,507
   * - apb_reset
     - 12,287
     - 12,287
   * - stall (A0)
     - 3,277
     - 3,277
   * - stall_a1 (A1)
     - 4,734
     - 4,868
   * - workload
     - 3,042
     - 3,042

Each level and revision now runs 12 of the bench's runs (11 in 1.1), the
most that ``signoff`` takes. The eleven locked cases are unchanged.

``make ci`` of a fresh clone of 1ba3c60 (signoff's ``mutants`` and
``coverage`` on the RTL):

- top: mutants 29 of 30 (96.7%), 20 of 20 in control logic; the survivor is
  tile fill queue entry 2 (``load_input`` stuck at 1), as in 1.1. Coverage
  100% of lines, 99.7% of branches.
- tile: 27 of 30, 20 of 20 in control logic; survivors 3 (fill queue entry
  3), 18 (bit 2 of the command queue's ``entry_fills_ahead``) and 23 (above).
  Coverage 100% of lines and branches.
- A1 tile and A1 top: the same survivors and figures.

These equal 1.1's.

Checks that changed
-------------------

- Every run: the result buffer bound above (fails above 30 outputs on a
  lane, prints the peaks). Reason: review row N6 asks for an assertion that
  the near-full hold never acts in any run. All eleven locked runs pass it.
- Every run: the fill order check reads bit 257 of the ingress rows. Only
  ``fill_order`` marks beats, so on the locked cases it checks nothing and
  prints nothing; a case with a marked beat that is held, withheld or first
  in its phase fails on loading. Reason: N2.
- A1 bench: egress mode ``PERIODIC_ON_BEAT`` and the per-period stall count
  of ``MEASURE_HELD_FILL``; ``MEASURE_HELD_FILL`` now fails under any other
  egress mode. Only ``stall_a1`` uses them. Reason: the phase of
  ``stall_a1``.
- ``design.json`` and ``designs/tsa_tile.json`` list ``+test=fill_order``.
- CI gains the steps ``bench-probe`` and ``requant-proofs``.

Not done here
-------------

- The marked N2 trials meet the target's ``fill_ready`` high only; the low
  state is reached in phase 2's unmarked trials, where the model checks the
  data and order but the bench does not check the cycle of the unicast beat.
- ``PERIODIC_ON_BEAT`` puts no bound on how long the first beat of a period
  waits after ``m_axis_tready`` falls; the check counts only the 64 stalled
  cycles.
- The bench's result buffer bound is from the ports, not the buffer.
