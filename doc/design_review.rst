Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
concrete failing case. The plan was fixed as stated, and each fix is covered
by a bench run (``+test=NAME`` of the top testbench), an RTL assertion or a
layout run. A second round of cases against the plan was handled the same
way (S1 and S2).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A quarter-time egress stall never holds the array. At K = 128 each
       lane makes about 4 bits per cycle and the egress drains far more, so
       the result buffers stay nearly empty and A1 would fill at A0's rate.
     - high
     - The top drives ``drain_ready`` low on every lane while the egress
       stalls, and the tile stops read issue at a strip boundary. The A1
       rate is measured inside the stall windows.
     - ``stall``
   * - R2
     - The hold was decided when a copy was due. With back-to-back one-strip
       commands a result was read but lost, or an accumulator overwritten.
     - high
     - A command's first read issues only when the shadow registers are
       empty, and a result is copied as soon as they are. Holds stop read
       issue at strip boundaries.
     - ``burst`` (runs of twelve one-strip commands under three egress
       patterns), ``queues`` (egress held until the result buffers fill),
       ``backpressure``
   * - R3
     - Registered ready signals overran full queues: two more beats were
       launched after the receiver ran out of room.
     - high
     - Every registered ready is a watermark that covers its round trip, with
       the receiving input flop counted as a slot.
     - overflow assertions in every queue; ``backpressure``
   * - R4
     - A toggle handshake on APB misfired when one domain reset alone: a
       phantom write to address 0, a write reported done that never
       happened, or a replayed write.
     - high
     - Four-phase request and acknowledge, idle in both reset states; each
       side sees the other's synchronized reset; an access during a core
       reset ends with ``apb_pslverr``.
     - ``apb_reset``
   * - R5
     - A 7-bit strip count cannot encode 128 strips, so a 256-deep command
       reached the tile as 0.
     - medium
     - ``seq_k_strips[7:0]`` and an 8-bit K field in the command.
     - ``workload`` (K = 128 strips), ``products`` (K = 1)
   * - R6
     - Unicast fills to four tiles in turn used a quarter of the ingress.
     - medium
     - A scatter mode deals consecutive beats to the tiles of the mask.
     - ``fills`` (scatter rate figure)
   * - R7
     - A waiting MATMUL waited for FILLs to other tiles and blocked the
       ingress behind it, and the top could not tell when a strip was
       written.
     - medium
     - Separate FILL and MATMUL queues; the wait covers only FILLs to the
       command's own tiles and is ordered in the tile by ``seq_wait``.
     - ``fills``
   * - R8
     - One strip per cycle into the tile in A1 needs more queue than the ECO
       can add across the registered ``fill_ready`` loop.
     - medium
     - The A0 fill queue holds four strips.
     - ``stall`` on A1
   * - R9
     - The W banks did not fit below the A and G row; W0 would have started
       at y = -6 um, an illegal macro.
     - medium
     - W block at x 0 to 23 um, y 36 to 120 um; A and G row at x 23 to
       114 um.
     - tile floorplan and the floorplan check in CI
   * - R10
     - The spine ran short of horizontal tracks west of a central fill
       router, at about 89% of usable M4 and M6 before local nets.
     - medium
     - Fill router at the west end beside the ingress; spine about 40 um high.
     - top global route and its congestion map
   * - R11
     - Ready outputs from synchronous-reset flops stayed high in the first
       cycle of a reset and accepted a transfer that the reset then dropped.
       The synchronizers need an asynchronous-reset flop, which has no scan
       twin.
     - medium
     - Every ready is gated by the asynchronously asserted reset; the
       synchronizers use the kit's asynchronous-reset flop and are left out
       of the chains.
     - ``core_reset``, ``apb_reset``
   * - R12
     - The kit's SRAM models OR new data into the old word, so rewritten
       regions read back wrong in simulation.
     - medium
     - Our own behavioural models of both SRAMs.
     - ``fills`` (every word of a bank rewritten)
   * - R13
     - A 32-bit rounding add overflows: 0x7FFFFFFF shifted right by 1 wraps
       and saturates to -128 instead of 127.
     - medium
     - Rounding without overflow, as a 33-bit add would give.
     - ``requant`` (rounding ties and saturation edges at every shift, where a
       floor of 127 rounds out of range at 11 shifts). A split-K sum reaches
       at most 2^24 from the ports, so no bench run reaches the INT32
       extreme. The model's own test checks it, and the requantizer's
       assertion of exact rounding was proven by SAT over every value and
       shift (run ``top-cells``).
   * - S1
     - Command A makes its last read in cycle 0; one-strip B and C wait.
       B reads in cycle 2 and C in cycle 4, both allowed since the shadow
       registers are empty. A is copied in cycle 5, B must be copied in
       cycle 7, and C's first product overwrites B.
     - high
     - A first read also waits while any command older than its immediate
       predecessor is uncopied.
     - ``burst`` (runs of one-strip commands), ``queues`` (one- and
       two-strip commands with the egress held)
   * - S2
     - With ``ROWS`` of 2 or 3, ``seq_p_half`` cannot reach some output
       rows, and a requantized output is less than one egress beat.
     - medium
     - The first synthesis set ``ROWS`` = 3, so the case is real. A MATMUL
       names its first P row (0 to 7) and the tile port is
       ``seq_p_row[2:0]``; rows past the operand tile are zero. A
       requantized output is padded to one egress beat.
     - ``products`` (every first P row), ``requant`` (padded beats)

Revision A1
-----------

Revision A1 lets a pending fill strip take an even cycle while ``drain_ready``
holds the array. Its plan was reviewed in the same way before the RTL change.
The cases were worked cycle by cycle through the A0 tile RTL and the top's
fill, command and drain registers, with the grant that the plan describes,
``fill_slot = phase_odd | array_hold``. The fill queue figures, the wait
ordering and the collision of A1-R1 were also run in a short simulation of
the tile against a model of those top registers, over a million cycles with
random stalls, fills, commands and core resets. That simulation caught a
deliberately broken wait count and the late hold copy of A1-R1. It is not kept
in the repository, and the top testbench was not run with the A1 grant.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1-R1
     - The plan budgets six new flops without giving them a job, and does
       not say which signal grants the even cycle. Take the grant from a
       registered copy of ``array_hold``, for instance to drive the address
       mux from a flop beside the macros. With ``drain_ready`` low in cycle
       e - 2 and high in e - 1, ``array_hold`` is low in the even cycle e and
       the waiting strip read issues. The copy is still high, so the head
       fill strip is written in e as well. The address mux gives every bank
       the fill address, the read returns the wrong words and the edge
       registers load them in e + 1. In the tile simulation
       ``read_fill_exclusive`` failed at the first release.
     - medium
     - The grant is ``fill_slot = phase_odd | array_hold``, taken from the
       same ``array_hold`` flop that blocks ``read_issue``, and the bank
       address mux stays on ``fill_slot``. The change needs no new flop. A
       copy of the hold, if timing ever needs one, is loaded from
       ``drain_ready`` on the same edge as ``array_hold``.
     - ``read_fill_exclusive`` in a phase of the A1 stall run with short
       random stalls that end on even cycles while strips and reads wait
       (to be named)
   * - A1-R2
     - The A1 stall figure cannot exceed 1.0. The router's two entries per
       tile pass one broadcast beat every two cycles and a held tile writes
       one strip per cycle, so the goal of at least 1.0 fails on any measured
       cycle in which the tile is not held. Let the result buffers be empty
       when a stall starts in cycle s, and the first beat reach the egress in
       s + 20. The egress stall register is set in s + 21, ``drain_ready``
       falls in s + 22 and ``array_hold`` rises in s + 23. Cycles s + 16 to
       s + 22 fill at 0.5 strip per cycle, and the 48-cycle window gives at
       most 44.5 strips (0.93) on a correct tile. The A0 stall check passes
       while the egress offered a beat in half of the measured cycles.
       An A1 tile with the A0 grant still passes the A0 stall run, at 0.50
       against its bar of 0.45.
     - medium
     - The stall pattern is stated, 64 cycles in every 256, measured from 16
       cycles after each stall starts. The A1 run fails when a window inside
       the fill has a cycle with no egress beat waiting, and its stimulus
       keeps results waiting at every stall start. It also fails its own
       check below 1.0, so that a tile with the A0 grant fails a run and not
       only the goal.
     - the A1 stall run, printing the offered cycles beside
       ``FIGURE fill_strips_per_cycle`` (to be named)
   * - A1-R3
     - The plan says that A1 changes the fill ready and that one strip per
       cycle is what the fourth queue entry is for. At one strip per cycle a
       held tile holds two strips, one in the input register and one at the
       head, and each strip is written in the cycle after it enters the
       input register. ``fill_ready``
       (high while at most two of five slots are used) therefore stays high,
       and the fourth entry stays empty. A fill is written at least every
       other cycle in both revisions, and the peak was three entries in
       every hold pattern that was run. A watermark change made to use the
       fourth entry would break the ready rule of the interface note and
       gain no rate.
     - low
     - A1 keeps the fill queue and its ``fill_ready`` watermark unchanged.
       The five slots hold the three strips in flight on the registered
       loop and the two that a held tile keeps, with no write assumed.
       Three entries under the same rule (ready at one used slot) would cap
       A1 at 0.58 strip per cycle.
     - ``fill_queue_bound`` and ``fill_input_overflow`` in the A1 stall run
       (to be named)
   * - A1-R4
     - The Hold section of the specification counts a first read that waits
       for the shadow registers as a hold, and its Revision A1 section lets a
       fill take an even cycle while the array is held. The interface note
       and the A1 grant tie the even cycle to ``drain_ready`` alone. Take
       one-strip commands back to back with ``drain_ready`` high. From the
       third on, a first read waits up to twelve cycles while the shadow
       registers drain. By the specification a waiting fill strip may take
       those even cycles, and by the grant it may not, so a model or
       assertion written from the specification fails on a correct tile.
     - low
     - The A1 section of the specification says that an even cycle goes to a
       fill strip when ``drain_ready`` was low in the cycle before (an
       egress stall or a result path near full), and not while a first read
       waits for the shadow registers.
     - an assertion in the A1 sequencer that a fill write in an even cycle
       has ``array_hold`` high (to be named)

These cases were worked with the same grant and showed no fault:

- When a stall ends on an even cycle with strips waiting, the read takes that
  cycle and the head strip is written in the next one, because
  ``read_issue`` and ``fill_slot`` follow the one ``array_hold`` flop.
- When a hold starts on an even cycle, the strip read two cycles before is
  already in the edge registers, so the fill that takes the cycle does not
  meet it.
- A fill and a read cannot meet on one bank in one cycle, because an even
  cycle needs ``array_hold`` low for ``read_issue`` and high for
  ``fill_slot``, and the bank address mux follows ``fill_slot``.
- At the watermark a held tile takes one strip per cycle with ``fill_ready``
  high throughout and one queue entry in use (1.000 in the simulation with
  the array held throughout), and the top's router passes one broadcast beat
  every two cycles with its two entries per tile.
- A core reset in mid-stall with a strip in flight is clean. The top's
  registers reset two cycles before the tile's, the strip on the fill pins
  may still be written in the tile's last cycle before reset (operand contents
  are unknown after a core reset), and ``fill_ready`` returns in the third
  cycle after release at the earliest. The reset value of ``array_hold``
  grants the even cycles to fills at first, but the queue is empty then.
- The last strip of a FILL reaches the tile's fill pins one cycle before a
  waiting MATMUL reaches its command pins, and the command's first count
  includes the strip in the cycle of its earliest write, so the first read
  follows that write in both revisions.
- When the last read strip of a command issues, the next command is taken in
  the same cycle, in which no fill is written, so its fill count starts
  whole.
- A hold on one lane alone (its result path near full) lets that tile fill at
  one strip per cycle, while broadcast fills run at the rate of the slowest
  tile and no queue overflows.
- The grant's new input is short. ``array_hold`` is placed 23 um from the
  flop that drives ``fill_slot`` today, and in the A0 sign-off timing at SS
  every path from that flop has at least +308 ps of slack (+341 ps to a macro
  pin).

Release 1.1
-----------

The reorganised fill router and result path of release 1.1 were reviewed the
same way: one reviewer with no part in them worked cases through the
requirements, the specification's Top, Fill router and Result path sections
and the interface note, and did not read the RTL. The cases and their
outcome follow. Where no bench run produces a case, the row says so; the
bench is frozen for this release, so a run for it belongs to a later one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - severity
     - fix
     - covered by
   * - N1
     - A broadcast beat while one tile's ``fill_ready`` is low and the others'
       high. The slow tile keeps the entries that it owes and the others go
       on, oldest entry first. The plan's sentence on the bus bypass did not
       require the tile's ``fill_ready`` to be high.
     - low
     - The specification now says that only a tile whose ``fill_ready`` is
       high takes a strip from the bus.
     - ``core_reset`` phases 2 and 3 (a scatter that ends on tile 3, then a
       broadcast to all tiles at once)
   * - N2
     - A broadcast followed at once by a unicast to one tile. The unicast
       beat waits behind the strips that its tile owes, in order. A beat is
       written only into an entry that is free at the start of its cycle, so
       a write never meets a clear of the same entry.
     - no fault
     - The specification states the write rule.
     - ``fill_order`` (model/gen_cases.py): 32 unicast beats taken in the
       cycle after a broadcast beat, the target's ``fill_ready`` high in 24
       and low in 8 (``make bench-probe``); the 16 of phase 1 are marked,
       and the bench fails a marked beat not taken at once. Waiting MATMULs
       read every word back against the model
   * - N3
     - A scatter at full ingress rate over four tiles. The two entries
       alternate, each tile holds at most two strips and its ``fill_ready``
       stays high.
     - no fault
     -
     - ``fills`` (256 beats to four tiles, ``FIGURE
       scatter_beats_per_cycle`` 1.000, held to the recorded figure by
       ``record``); its later commands read back 32 of the 128 words a tile
   * - N4
     - A core reset in mid-broadcast and the first beat after it. The reset
       clears the owed bits and the port valid flags; the first beat after
       release takes its first strip from the bus.
     - no fault
     -
     - ``core_reset`` (reset inside the 96-beat broadcast, and a broadcast
       offered in the first cycle after release)
   * - N5
     - Egress stalled with four lanes finishing in one cycle. Each lane
       queue takes the four beats that its registered ``drain_ready`` loop
       allows. The interface note still counted an input flop in the lane
       queue.
     - low
     - The interface note now gives the lane queue's ready rule.
     - ``queues`` (egress held while 90 commands run on all tiles),
       ``burst``
   * - N6
     - A split-K reduction while one lane's buffer is near full. The other
       lanes hold through their own queues and no beat is lost. The interface
       note said that a near-full buffer holds every tile; it holds its own.
     - low
     - The interface note now says that a near-full buffer holds its own
       tile. The state cannot be reached: a stalled egress holds every tile
       first, and no bench run brings a buffer above two output tiles. The
       watermark serves no function (specification, Result path).
     - every bench run checks from the ports that no lane can hold more than
       30 output tiles; ``make bench-probe`` shows that the watermark never
       acts in any run (peak of two output tiles)
   * - N7
     - An A1 tile taking even-cycle fills during a stall, broadcast at one
       strip per cycle per tile. The entries are refilled before the tiles
       reach them, and the ingress takes a beat every second cycle.
     - no fault
     -
     - ``stall_a1`` (held fill 1.000 strip per cycle)
   * - N8
     - The ingress counts the entries that free in the cycle, so its ready
       was read as combinational from the tiles' ``fill_ready`` pins.
     - no fault
     - The ready is a register, so the pins reach its input only. The
       specification now says so, and why the count is needed: without it
       two entries carry a scatter at two beats in three cycles.
     - timing of the routed top (run ``top-1.1``)
   * - N9
     - ``m_axis_tready`` in the egress grant leaves about 470 ps to the
       result buffers' read.
     - medium
     - The first build missed timing on it by 206 ps at the clock tree stage,
       and the egress keeps its two spare entries and the grant without
       ``m_axis_tready``.
     - timing of the routed top (run ``top-1.1``)

Release 1.3
-----------

Release 1.3 changes the flow control and the result path of the top: the
result buffer's watermark and its output-kind FIFO, the requantizer without
its input register, and the response queue's gates. Before the review, the
worst cases of the result path were worked through, and they show that row
N6 was wrong: four lanes that write in the same cycles can outrun the egress
with ``m_axis_tready`` high, so the watermark acts (specification, Result
buffer bound). One reviewer with no part in the changes then worked cases
through the requirements, the changed specification and the interface note,
without reading the RTL. The cases and their outcome follow. The bench is
frozen for this release, so a case that needs a bench run is covered by a
run of the bench probe or a proof, or is listed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - severity
     - fix
     - covered by
   * - P1
     - No bench run brings a buffer above two output tiles, so nothing
       exercises the watermark that the 16-entry output-kind FIFO relies on.
       A design with the watermark at 30 over 16 entries passes every bench
       run, and the sign-off mutants cannot catch it.
     - high
     - The bench probe has a run of its own, ``watermark``, that brings
       every lane to 16 output tiles, and a spoiled copy with the watermark
       at 30 fails it. The sign-off bench still has no such run.
     - ``make bench-probe`` (in CI); a bench run belongs to the next bench
       release
   * - P2
     - The specification still described the requantizer input register,
       the shift taken from the table in the cycle of the beat, and the
       response queue's muxes. An overflow formed beside the shift from the
       floor alone gives -128 for 255 shifted by 1.
     - high
     - The Result path and Top size now describe the 1.3 forms: the shift
       from the lane's register, cleared by a table write and by a core
       reset, the overflow with the rounding's carry, and the response
       queue's gates.
     - ``make requant-proofs`` on the 1.3 requantizer (every value and
       shift); ``requant``, ``core_reset`` and ``malformed``
   * - P3
     - The bound counted the removed requantizer input register among the
       beats in flight after room falls, and the 1.3 cells left the
       requantizer as in 1.1.
     - medium
     - Eight beats at most follow the 16th tile's first, against 12 in a
       tile, so no 17th tile starts. The cells are those of the 1.3 form.
     - assertions ``tile_bound`` and ``word_bound`` in every bench and probe
       run; probe run ``watermark`` (peak 16 tiles)
   * - P4
     - A lane released by the watermark holds at least 14 egress beats, not
       15, when all its outputs are requantized.
     - medium
     - Stated as 14 beats, 28 cycles of egress against about 20 cycles to
       the lane's next beat.
     - argument only
   * - P5
     - The derivation said that one more output tile starts after room
       falls, and counted three beats launched after it where two are.
     - low
     - Restated: room falls with the 16th tile's first beat, and no 17th
       starts.
     - as P3
   * - P6
     - The specification said both that the response queue keeps its muxes
       and that it is clock-gated.
     - low
     - One statement, in Top size.
     - ``malformed``, ``queues``
   * - P7
     - The interface note gives the shift as the table's content in the
       cycle of requantization, while the beat takes it from a register
       loaded earlier.
     - low
     - No fault: a table write clears the lanes' shift registers, so a beat
       after a write takes a shift read after it. The specification now
       says so.
     - ``requant``
   * - P8
     - The specification gave 32 MACs per cycle, a 16-beat drain and 4 bits
       of result per cycle at K = 128, figures of four array rows.
     - low
     - 24 MACs, 12 beats and 3 bits, for three rows.
     - ``workload`` (96 MACs per cycle at the top)

The reviewer worked these cases with no fault found: four lanes of K = 1
against an egress that takes a beat every cycle; a stall of any length and
``m_axis_tready`` toggling; split-K into lane 0 with the egress stalled;
requantized and plain outputs mixed; whether a 17th output tile can start;
a core reset with output tiles in a buffer and the first command after it;
an A1 tile taking even-cycle fills during a stall; the response queue with
several completions in one cycle, full, and with its ready low for long; and
the size and queue-depth tables.

Release 1.4
-----------

Release 1.4 respins the tile after its freeze. The fill queue drops its
fourth entry, the fill input register loses its hold, the wait counts that
follow the queue drop to two bits, both levels gain spare cells, and revision
A1 becomes a change to metal and vias only, with the grant taken from a spare
AND2 on the routed A0 tile. The review was made apart from the change. Its
cases were worked through the requirements, the changed specification (Tile
size, Fill, Command order and the shadow registers, Spare cells, Revision
A1), the interface note and the integration notes (Spare cells, Choosing A0
or A1), and the RTL was not read. The evidence read was the proof harness and
``make fill-proofs``, sign-off's bench check of the three-entry RTL (15 of 15
items in A0 and in A1, 16 of 16 at the top), runs ``spares`` and
``tile-a1-eco``, the scan shift and four-state scripts, the A1 ECO stage, and
a build of commit 86d1932 through ``make tile``, the tile's sign-off and
``make tile-a1``. We ran ``make fill-proofs`` (8 of 8 in 5 s on 86d1932) and
a timing report of the grant's paths on the A0 tile of that build. The A1
ECO stage stopped in that build (Q9), so no A1 sign-off was there to read,
and no scan shift or four-state run had been made on a 1.4 netlist (Q4).
The bench is frozen for
this release, so a case that needs a bench run is covered by a proof or a
probe, or is listed. The faults found (Q4, Q5 and Q9) were fixed after the
review, and their rows name the runs of run record ``tile-1.4`` that show
the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - severity
     - fix
     - covered by
   * - Q1
     - A strip on the pins in the cycle in which ``fill_ready`` falls. Two
       strips are held in an even cycle t and strips are on the pins in t,
       t + 1 and t + 2. The last was launched on the ``fill_ready`` of t + 1,
       which the sample of t set, and the sample of t + 1 (three held) lowers
       ``fill_ready`` in t + 2, when that strip is on the pins. The held
       count runs 2, 3, 3, 4 from t to t + 3, and four are held only in
       t + 3, an odd cycle that writes the head, so the input register's
       strip finds the entry that the write frees. With t odd, or in A1 with
       a hold in any of t to t + 2, a write comes earlier and the peak is
       lower. A cycle of A1 without hold is an A0 cycle.
     - no fault
     -
     - ``make fill-proofs``: the bound of three queued strips and the strip
       account in both revisions, any strip timing under the handshake; the
       limit of two is exceeded by a 9-step trace whose A1 end holds four
       strips in a writing cycle. ``fill_queue_bound`` in every bench run of
       both revisions
   * - Q2
     - A core reset with strips in the input register and the queue, and
       the first fill after it. The top's registers reset two cycles before
       the tile's and clear the port registers' valid flags. The head may
       still be written in the tile's first reset cycle, then the input
       register, queue, ``strips_pending`` and wait counts clear, and the
       operand words are unknown as the interface note says. ``fill_ready``
       is low through the rest of the reset and returns no earlier than the
       third cycle after release, so the first strip reaches an empty queue
       and a waiting MATMUL counts only strips that arrive after release. In
       A1 the reset value of ``array_hold`` grants the first cycles to fills
       while the queue is empty.
     - no fault
     -
     - ``make fill-proofs`` (tile reset free after the first step, the
       harness's port register not reset, so strips launched before a reset
       still arrive); ``core_reset`` in both revisions. No kept run shows
       whether the bench's reset falls with strips in both the register and
       the queue.
   * - Q3
     - An A1 tile taking even-cycle fills during a stall. From s + 3 it
       writes the up to four strips held at the onset one a cycle, then
       holds two (input register and head) and takes one a cycle. A short
       stall can end with three held in e + 3. Cycle e + 4, if even, goes
       to a read, the count can reach four in e + 5, which is odd and writes.
       A read and a fill never share an even cycle, because both grants read
       the one ``array_hold`` flop.
     - no fault
     -
     - ``make fill-proofs`` for A1 (``drain_ready`` free, so any onset,
       length and release, with ``read_fill_exclusive`` and
       ``even_fill_only_when_held`` proven); ``stall_a1`` (held fill 1.0
       strip per cycle) and ``stall`` in the A1 bench
   * - Q4
     - A tie cell and its tie net have one name (``spare_tie_c07``).
       Verilog keeps nets and instances in one name space, so the written
       netlists are illegal. On the tile of 86d1932, Yosys stops with
       ``Cannot add cell `\spare_tie_c00' because a signal with the same
       name was already created``, and sign-off's rtl, structure,
       crossings, equiv, gatesim, power and ir checks end in errors. The
       SPEF names both objects alike, so OpenSTA reads the tie nets' inner
       nodes as pins of the tie cells (6,006 ``STA-1652`` warnings, past the
       message limit), and parasitics fails on the 27 tie nets. Icarus and
       Verilator reject the same form, so the scan shift and four-state runs
       would not compile a 1.4 netlist either.
     - high
     - Fixed in c89b561: tie nets are named ``spare_low_cNN`` and the
       integration notes name them.
     - sign-off of ``tsa_tile`` on 86d1932 (SIGNOFF FAIL, 19 passed); after
       the fix, run ``tile-1.4``: ``tsa_tile`` SIGNOFF PASS (27 passed), the
       tile's scan shift run and four-state run pass
   * - Q5
     - The scan shift run takes every flop named ``spare_*`` as a spare,
       while the floorplan and scan check takes a flop as a spare only when
       its ``SI`` is on a spare tie cell. No 1.4 change uses a spare flop.
       After a change that links one into a chain as Spare cells describes,
       the run would still count it apart and fail a correct netlist by one
       flop on the measured chains.
     - low
     - Fixed in 9c4684c: the run counts a flop apart only while its ``SI``
       is on a spare tie net, so a used spare flop counts as chained.
     - floorplan and scan check (run ``spares``: 30 spare flops out of every
       chain, a chained spare rejected); the tile's scan shift run in run
       ``tile-1.4`` (2,889 scan flops on the four chains, 30 spare flops
       apart) and its three spoiled netlists
   * - Q6
     - The interface note said that every flop but the reset synchronizers
       shifts in a chain. The spare flops are in no chain, so a scan test
       written from the note fails on 30 flops in each tile.
     - low
     - The note now excepts the unused spare flops.
     - as Q5
   * - Q7
     - A spare flop has no reset. Its ``D``, ``SI`` and ``SE`` are tied low,
       so it is known after one clock edge and its open ``QN`` reaches no
       output. The tie cells are constant and the other spare outputs are
       open, so no spare can make a control output unknown. A later change
       that keeps state in a spare flop that feeds back on itself (a
       watermark or take-cycle fix of Spare cells, Sizing) would stay
       unknown, and the specification did not say so.
     - low
     - Spare cells (Connections) now says that such a change resets the flop
       through a spare gate on its ``D``.
     - four-state on the 1.4 tile's routed netlist under the 1.3 top's
       routed netlist (run ``tile-1.4``, RTL and netlist pass); the A1
       change uses no flop
   * - Q8
     - Revision A1 said that the slack of the phase register's paths in the
       A0 sign-off timing covers the added gate, and cited the figures above
       (Revision A1). Those come from the 1.0 tile with a gate placed at its
       pins. In 1.4 the gate is the spare AND2x4 that stands nearest those
       pins (``spare_c24_and2_1`` in the 86d1932 build, 3 um from the phase
       register and 22 um from ``array_hold_reg``), with larger inputs.
     - low
     - The sentence now rests on the A1 ECO stage's report of the paths
       through the spare gate and on the A1 sign-off. In the A0 tile of
       86d1932 at SS, paths through the grant net have at least +298 ps,
       paths to the SRAM address pins +402 ps and paths from
       ``array_hold_reg`` +330 ps, against the 61 ps that the gate added in
       run ``tile-a1-eco``.
     - our timing session on the A0 tile of 86d1932 (SS, the tile's SDC and
       SPEF, worst setup +30.8 ps where the flow reports +33.0 ps); the A1
       ECO report of run ``tile-1.4`` (worst setup through the spare gate
       +276.8 ps at SS, hold +39.9 ps at FF) and ``tsa_tile_a1``'s
       sign-off there
   * - Q9
     - The A1 ECO on the 1.4 tile stops. Its first route left three corner
       spacing markers on the grant and hold nets. The second route, with
       each marker blocked one pitch larger all round, left a metal spacing
       marker on M2 between an obstruction and the hold net beside the
       ``A2`` pin of its load ``_24888_``, 0.04 um from a marker of the first
       route, and the stage ended with ``A1 ECO: 1 router markers after the
       route``. The block most likely closed that pin's access.
     - medium
     - Fixed in e228c40: each marker of the fresh check is blocked at its
       own size, not a pitch larger, so the pin keeps its access.
     - ``make tile-a1`` on 86d1932 (stopped); after the fix, run
       ``tile-1.4``: two routes, the second clean, four nets rerouted, no
       cell added, moved or resized, and ``tsa_tile_a1``'s sign-off with
       ``base_layers`` in its frozen table
   * - Q10
     - The integration notes gave a grid cluster to every window that is
       mostly rows, and Spare cells left windows that are mostly macro to
       their neighbours. The placement rule and the check use a quarter of
       rows (100 um2 of 400 in the tile, 400 of 1,600 at the top), so a
       window with 30% of rows has a cluster that both texts deny.
     - low
     - Both now state the quarter.
     - floorplan and scan check (spare spread)
   * - Q11
     - The integration notes said that every spare input in the delivered
       databases is tied low and every output open. The A1 ECO puts the
       inputs and the output of one AND2 in use.
     - low
     - The sentence now speaks of the spares that no change uses.
     -

These cases were worked with no fault found:

- The ECO's split of the old grant net. Of its ten loads in the tile of
  86d1932, the stage moved the phase toggle (``_47125_/A``) and the next
  scan input (``u_sequencer.uncopied_count[1]_reg/SI``) to the phase
  register's own output. One remaining load (``_34785_``) also reads
  ``array_hold_reg``, so it gives the same output on either net. We did not
  trace the other seven. Sign-off's equivalence check of ``tsa_tile_a1``
  covers them; it passed in run ``tile-1.4`` after the fix of Q9.
- The tie net of the chosen spare's cluster (``spare_tie_c24``, now
  ``spare_low_c24``) is among the
  four nets that the ECO routes, so no old tie wire stays on the gate's
  inputs.
- The A1 tile keeps A0's chain lengths and polarities, because the scan
  input that followed the phase register moves to its own output with the
  toggle.
- The A1 grant stays a gate on two flops with no register, so each bank
  address is still formed in its issue cycle.
- A waiting MATMUL that takes its count while four strips are held starts
  from three at most, since the count is taken after that cycle's write,
  and a count only falls. The fill proof leaves the command queue's count
  free, so this rests on the derivation and on the bench's read-back of
  waiting MATMULs.
- A spare flop in scan shift has ``SE`` tied low, takes ``D`` (low) and
  disturbs no chain.
- The rows of Tile size other than the fill queue and its counts.

Release 1.4, result path
------------------------

A stream of back-to-back K = 128 MATMULs on all four tiles lost three cycles
at its requantized output (row R1), and the result lanes' shift lookup was
changed. The change was then reviewed apart from it, against the
specification (Result path), the interface note (Throughput, Hold) and the
RTL of the result path, with a scratch bench and a bounded SBY check of its
own (runs record ``result-lookup``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - severity
     - fix
     - covered by
   * - R1
     - Six MATMULs of K = 128 on all four tiles, only the second
       requantized. The four lanes start their rows together and share one
       lookup port, and each asks for its next row's shift only in the
       row's first cycle. The fourth lookup is granted in the row's last
       cycle, lane 3's next beat waits a cycle, its queue fills and tile 3
       is held for two read slots. Completions come 256, 259, 256, 256 and
       256 cycles apart.
     - medium
     - In the last cycle of a row whose ahead shift is held or arriving, a
       lane asks for the shift two rows on.
     - ``make bench-probe``, run ``requant_stream``, and its spoiled copy
   * - R2
     - Twenty plain K = 1 MATMULs on all four tiles, then four requantized
       ones, with a shift table write while the plain outputs drain. Each
       lane spends its one grant a row on its current shift, which plain
       beats do not use, and never gets ahead again while the port stays
       busy. The first requantized output waits 1 and 2 cycles on lanes 0
       and 1, 24 and 25 cycles after the write, at the sixth row after it.
     - low
     - A lane with a plain head asks only for the shifts ahead.
     - the review's scratch runs on the fix; no bench run
   * - R3
     - A write in the middle of a requantized row. The specification put
       the five-cycle wait at the next row that starts, but it mostly falls
       in the row in progress, and the next row can wait three more.
     - low
     - The specification gives the waits by beat, as the runs show them.
     - the review's scratch runs
