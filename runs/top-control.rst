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
