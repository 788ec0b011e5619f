Run top-control: the top's late control paths fixed without staging data
=========================================================================

Release 1.1 met timing at the top's clock tree stage by staging data. The
requantizers took every beat from an input register again (74 flops a lane),
the egress kept a second spare entry of 259 bits, and the response queue kept
its hold muxes (runs record ``top-cells``, "Why the smallest form did not
stand"). This run moves those fixes to the control that was late, and
measures each form with the flow's flat synthesis, the top's flow to its
clock tree stage and the function steps of CI. The top was built with
``make top-cts TOP_THREADS=6``, with ``TILE_VIEWS`` naming the views of a
fresh build of the frozen tile.

Changes
-------

- The lanes look up each row's shift a row ahead, as before, but a beat
  leaves its queue only once the shift stands in the lane's shift register.
  The bypass that gave a beat the value in the cycle it came from the table
  is gone, so the table's 64-way select ends at a register. The requantizer
  input register goes with it, and the requantizers take the beat from the
  queue head, the split-K sum or the phase register.
- The requantizer takes its sticky bit and its overflow from the value under
  masks of the shift, beside the shift stages. Without the input register the
  value comes from the queue's read, and the serial sticky chain put the read
  pointer's fan-out, the shift stages and the sticky bit in one path (+92 ps
  in synthesis timing with ideal clocks and no wires, +165 ps after). Only the
  low nine bits of the shift stages are used now, and the form is smaller.
  ``make requant-proofs`` proves it against the 1.0 requantizer and the
  rounding rule.
- The response queue clocks the free entries at its write pointer and the two
  after it in every cycle, from the pointer and the count, and each takes the
  word that would land there. The completions reach only data inputs.
- The egress keeps its output register and two spare entries. The grant
  cannot count the beat that ``m_axis_tready`` takes, and a registered copy
  of the ready cannot stand in for it, since the receiver may drop the ready
  in any cycle and the second word of a granted beat is on the macro's output
  for one cycle only. One beat per cycle with the ready out of the grant
  therefore needs three entries (specification, Result path).
- The fill router was already fixed at its control in 1.1: the store and the
  port registers are clocked whenever a beat may arrive, and
  ``s_axis_tvalid`` reaches only the owed bits and the valid flags. Nothing
  was staged for it, so nothing was removed.

.. list-table::
   :header-rows: 1

   * - form
     - flat cells
     - flops
     - clock gates
   * - release 1.1 and 1.2 (commit 7016be2)
     - 29,923
     - 6,511
     - 186
   * - shift from a register, requantizer input register removed (221a24c)
     - 29,435
     - 6,211
     - 182
   * - response queue gated, enables from registers (d72dbb4)
     - 28,921
     - 6,211
     - 198
   * - requantizer with masked sticky bit and overflow (4938b53)
     - 28,547
     - 6,211
     - 198
   * - response queue word chosen per entry (9cbd02b)
     - 28,512
     - 6,211
     - 198

The first three figures were synthesized while the tile's views were being
built, against a Liberty file with the tile's pins alone, written from its
RTL for this run. The flat synthesis reads the tile as a black box either way,
and the 1.1 RTL gives 29,923 cells with both. The last two are
``build/tsa_top/reports/1_synth_cells.txt`` of ``make top-synth`` with the
tile's own views. The goal of at most 28,000 cells is still missed, by 512.

The last change answers the first coverage run. Its shared word for offset 1
was chosen only when a MATMUL and a FILL complete in one cycle, which no
bench run does, and branch coverage fell from 99.7% to 99.4%. Each entry now
chooses its word from the completion that lands at its offset.

Timing
------

The last two forms were built to the clock tree stage. The first (4938b53)
gave -18.3 ps placed and +5.0 ps after the clock tree, the last (9cbd02b)
these figures:

::

    4_place            default worst setup -36.1 ps, tns -170.9 ps, worst hold -3.1 ps
    5_cts_unrepaired   SS worst setup -64.7 ps, tns -6314.6 ps, worst hold -68.1 ps
    5_cts              SS worst setup 5.5 ps, tns 0.0 ps, worst hold 28.1 ps
                       FF worst setup 193.9 ps, tns 0.0 ps, worst hold 8.5 ps

Placement fails only on lane 0's split-K sum, from the lane queues' read
pointers through the four-way add (7 endpoints), logic that 1.1 has too.
The stage's repair closes it with 53 resized cells and 5 buffers, and adds
1,485 hold buffers. The RTL of 1.1 (7016be2) was built beside it with the
same views and gave +23.8 ps placed (TNS 0), -67.2 ps before the clock tree
stage's repair (TNS -363.3 ps) and +4.9 ps after it, hold +9.7 ps (FF), the
figures of runs record ``top-1.1``.

The paths were grouped in an OpenSTA session on each ``5_cts.odb``, loaded as
the stage's clock report loads it (SS, placement parasitics, the clock's
wires as M5). That session times paths from the input ports up to 15 ps away
from the stage's own report, which times both corners at once, so the table
gives the stage's figure for a port where its report names the path.

.. list-table::
   :header-rows: 1

   * - path
     - 27,794 cells (8e87e34)
     - 1.1 (7016be2)
     - this form (9cbd02b)
   * - table lookup to the packing slots
     - -223 ps
     - lookup index to the requantizer input registers +148.0 ps, those
       registers to the packing slots +13.7 ps
     - lookup index to the lanes' shift registers +216.4 ps, shift
       registers to the packing slots +71.7 ps
   * - lane queue read pointers to the packing slots
     - -162 ps
     - no such path
     - +11.0 ps
   * - ``m_axis_tready``
     - -206 ps into the result buffers' pointers
     - +6.3 ps into the output register's clock gate
     - +5.5 ps into the output register's clock gate
   * - ``s_axis_tvalid``
     - -122 ps into the fill store's and port registers' clock gates
     - above +8.1 ps (not among the report's worst three), into data and
       flags only
     - +9.4 ps into a port's valid flag, into data and flags only
   * - ``tracker_read`` into the response queue
     - -64 ps into its clock gates
     - +35.8 ps into the hold muxes
     - +67.4 ps into the entries' data; the gates' enables +391.2 ps from
       the queue's own registers

No path fails after the stage's repair, so no group is left. The stage's
electrical report lists 64 slew violations (41 in the first build, 33 for
1.1), at scan inputs and at outputs of lane-queue, fill-router and
shift-table registers, which the flow repairs at global route. No build went
past the clock tree stage, so routed timing, hold after route and sign-off
were not run.

Function
--------

``make ci-top-function CI_BUILD=build/ci2 THREADS=2`` on 9cbd02b: bench 16 of
16, lines 100% (790 of 790), branches 99.7% (325 of 326, the reset
synchronizer's ``test_mode`` bypass as in 1.2), mutants 28 of 30 and 20 of 20
in control logic. ``make ci-a1-top-function`` on the same commit gives the
same figures with the A1 patches. Its ``stall_a1`` run holds the fill rate
at 1.0 strip per cycle in each of its four stall windows::

    held fill: cycles 213 to 260, 48 strips per tile in 48 cycles
    held fill: period 0, first beat waiting 4 cycles after m_axis_tready fell, egress stalled 64 cycles

``make requant-proofs`` passes (4 of 4).

The bench finds one survivor more than in 1.2. It sets bit 2 of an entry's
offset to 0 in the response queue's gate enable, so that the entry is also
clocked at offsets 4 to 6 from the write pointer. Such an entry is free, and
is loaded again before a completion lands in it, so no output can show the
mutant. The tool did not prove this within its limit, since the proof needs
the rule that the count keeps the loaded entries free. The other survivor is
1.2's (tile fill queue entry 2).

Response queue proof
--------------------

We prove the new survivor equivalent instead. ``make queue-proofs`` makes the
mutant from the RTL with ``tests/cases/queue_proofs/mutant_entry8_offset2.sed``,
which masks bit 2 of entry 8's offset in the gate enable's compare
(``offset < 4'd3``) and changes nothing else. Yosys's ``sat -tempinduct``
then proves on a miter of the queue and the mutant
(``formal/tsa_response_queue_equiv.sv``) that ``cmd_rsp_valid``,
``cmd_rsp_data`` and ``response_taken`` are equal in every cycle after a
reset cycle, for every input sequence that the queue's own assertion allows.
Every register of both copies starts free, and ``scan_en`` is free in every
cycle.

The entry clock gates are read with the simulation model of the kit's ICG, a
latch open while ``clk`` is low and an AND gate. Yosys's
``formalff -declockgate`` turns every flop on a gated clock into a flop on
``clk`` that loads while the latch's input (``ENA`` or ``SE``) is high, and
this load enable is our formal model of the ICG. The script checks that all
32 entry flops were turned and that ``clk`` is left driving clock pins alone.

There is one assumption. The original's ``response_overflow`` assertion
becomes an assumption: while ``rst_n`` is high, the count and a cycle's
pushes never exceed 16. It follows from the command port, since every
accepted command returns exactly one completion word and at most 16 commands
are in flight until their words are taken (interface note, Completion). The
mutant's instance of the assertion stays an assertion and is proven with the
rest.

The outputs alone are not inductive, so the miter states these invariants as
assertions, and the induction proves them with the outputs:

.. list-table::
   :header-rows: 1

   * - invariant
     - assertions
   * - write pointer, read pointer and count equal in both copies
     - ``same_write_pointer``, ``same_read_pointer``, ``same_count``
   * - port register equal in both copies
     - ``same_port_valid``, ``same_port_word``
   * - count at most 16
     - ``count_bound``
   * - read pointer plus count equal to the write pointer (mod 16)
     - ``read_behind_write``
   * - every entry whose ``entry_free`` is low holds the same word in both
     - ``g_entry[i].same_entry``

A free entry may differ between the copies, which is exactly what the mutant
does to entry 8. The induction closes at length 1.

The spoiled copy (``spoiled_entry8_ungated.sed``) clocks entry 8 at the
mutant's offsets (0 to 2 and 4 to 6) whether or not the entry is free. The
proof must end in a counterexample on it, and so must a bounded search (30
steps) for a word taken on the port that differs from the original's. A
time-out (120 s for one SAT call), an induction that has not closed within 30
steps, a Yosys error or a log without a verdict fails the step. With the
limits set to 1 s and 4 steps all three runs failed as undecided.

``make queue-proofs`` on 355f756, with the search on the spoiled copy on a
second thread:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - mutant, proof
     - proven, induction length 1
     - 2 s
   * - spoiled copy, proof
     - counterexample of 9 steps
     - 32 s
   * - spoiled copy, search for a word taken
     - counterexample of 12 steps
     - 34 s

The target takes 35 s. CI's ``requant-proofs`` step now runs
``requant-proofs`` and then ``queue-proofs``, 44 s in all
(``make ci-requant-proofs`` on the same files).

The search's counterexample, from ``build/formal/queue/spoiled_transfer.log``
(words in hex):

.. list-table::
   :header-rows: 1

   * - step
     - write pointer
     - count
     - entry 8, original
     - entry 8, spoiled
     - port word, original
     - port word, spoiled
     - taken
   * - 10
     - 3
     - 12
     - a60
     - a60
     - 0ab
     - 0ab
     - 1
   * - 11
     - 5
     - 13
     - a60
     - ae0
     - a60
     - a60
     - 1
   * - 12
     - 7
     - 14
     - 410
     - 410
     - a60
     - ae0
     - 1

In step 10 entry 8 is at offset 5 and holds a word. The spoiled copy clocks it
and loads the FILL completion (ae0) meant for offset 1. The port register
loads entry 8 in step 11, and in step 12 the original hands out a60 where the
spoiled copy hands out ae0. The solver also raises ``scan_en`` in step 11,
which loads every entry of both copies alike, so entry 8 reads 410 in both
afterwards. The proof's own counterexample is shorter: in step 8 (write
pointer 2, count 14) entry 8 is at offset 6 and holds 9c4, the spoiled copy
loads the malformed word 9c5 into it, and ``same_entry`` of entry 8 fails in
step 9.

The proof covers the RTL with the ICG model, not a netlist. The sign-off's
``mutants`` item still counts the mutant as a survivor (28 of 30), and this
proof is its written reason. The search for a differing word is bounded and
runs on the spoiled copy alone.
