Mackenzie-TSA specification
===========================

Mackenzie-TSA is the INT8 training engine of an edge SoC. It multiplies INT8
operands into INT32 results for the forward, input-gradient and
weight-gradient products of on-device fine-tuning, and it needs no transpose
pass between them because its operand buffers can be read by rows and by
columns at full rate. It is built in ASAP7 for 1.0 GHz.

The engine is four copies of one hardened tile (``tsa_tile``) around a spine
of top logic (``tsa_top``). Each tile holds three operand buffers and a 3x8
output-stationary array of INT8 multipliers with INT32 accumulators. The top
holds the command sequencer, the 256-bit AXI4-Stream ingress and egress, the
split-K reduction and requantizer, four result buffers and the APB registers.
Every port, register, command format and ordering rule is given in the
Mackenzie-TSA interface note; this document gives the structure, the sizes
and the reasons behind them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``tsa_tile`` (hardened four times), ``tsa_top``; revision A1 adds
       ``tsa_tile_a1`` and ``tsa_top_a1``
   * - tile instances
     - ``u_tile0`` to ``u_tile3``; 0 and 1 south of the spine, 2 and 3 north,
       0 and 2 west
   * - clocks
     - ``clk`` (core, 1.0 ns), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` on ``clk``, ``presetn`` on ``pclk``, both active low,
       asynchronous at the top ports
   * - modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
       (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns)
   * - sizing parameter
     - ``ROWS`` of ``tsa_tile``, 3 (2 to 4 accepted; 4 planned)

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - APB and scan shift clocks
     - 100 MHz
   * - port budgets
     - ingress 450 ps, egress 500 ps, command 400 ps, APB 4.0 ns (on
       ``pclk``), in and out
   * - threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted
   * - tile
     - 52% utilization, aspect ratio at most 1.3, routing on M1 to M6, pins on
       the spine edge
   * - top
     - routing up to M7, M8 and M9 for power, plain channels between tiles at
       most 12 um
   * - static IR drop
     - 3% per rail in total, 1% in the tile and 2% at the top
   * - throughput
     - 24 MACs per cycle per tile, 96 for the engine, with three array rows
       (see Array size)

Tile
----

Operand buffers
~~~~~~~~~~~~~~~

Each tile has three buffers, W (weights), A (activations) and G (output
gradients). A buffer is four single-port banks of 256 words of 32 bits
(``fakeram7_256x32``), so one tile holds 12 banks and the engine 48.

A bank word is a 2x2 block of INT8 values. An 8x8 operand tile is 16 blocks
and spans four words of each bank, with block (i, j) in bank
``(i + j) mod 4`` at word ``base + i``. This is the interleaved mapping of
"A Novel Interleaved Mapping Data Layout in Scratch Pad Memory" (Zeng et al.,
section 2), reduced from eight banks of single elements to four banks of 2x2
blocks. Any block row and any block column of an operand tile then lies in
four different banks, so either can be read in one cycle.

- The write rotator turns an incoming row strip i by i lanes, so lane L goes
  to bank ``(i + L) mod 4``. All four banks take word ``base + i``.
- The bank-skew address generator gives every bank ``base + i`` for row strip
  i, and bank b the word ``base + ((b - j) mod 4)`` for column strip j.
- The read rotator turns the four bank words back by the strip index. In
  column mode it also swaps the two off-diagonal bytes of each block, so a
  column strip leaves in the same lane format as a row strip.

Because ``base`` is a multiple of 4, the bank address is the operand tile's
word base with two low bits that come from a constant pattern per bank. No
adder sits in the address path. Each bank address is formed in the cycle in
which it issues, from the step counter and the read/fill grant.

A 256-deep reduction is 128 strips, or 32 operand tiles of four words per
bank. A buffer therefore holds two 256-deep operands, and software can fill
one half while the array reads the other.

Array and pipeline
~~~~~~~~~~~~~~~~~~

The array is ``ROWS`` x 8 INT8 multipliers with INT32 accumulators,
``acc[r][c] += P[r][k] * Q[k][c]``, one k step per cycle. Q enters on the
8-wide edge as a full strip and P on the 4-wide edge as half a strip, both
every other cycle, and each strip carries two k steps. The other cycles are
free for fill writes.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - e (even)
     - bank addresses and enables issue, four banks for Q and two for P
   * - e + 1
     - SRAM data (218 ps at the typical corner, derated 10%) passes source
       select and read rotator into the edge registers
   * - e + 2, e + 3
     - one k step each, multiply into the product registers
   * - e + 3, e + 4
     - accumulate

The 8x8 multiply and the 32-bit add each get their own cycle, because
together they do not fit in 970 ps at the slow corner with scan flops and
OCV. The first k step of a reduction loads the accumulators instead of adding.

At the end of a reduction the accumulators are copied to shadow registers in
one cycle, and the drain unit shifts the shadow registers out as ``4 * ROWS``
beats of two INT32 values (12). An output therefore leaves the tile at most 24 cycles
after its last k step, when the top takes the beats.

Array size
~~~~~~~~~~

The plan set four rows and allowed two to four once a trial synthesis was in,
taking the row count nearest the estimate of 27,000 cells per tile if four
came out far from it. The first synthesis (runs record ``synth-rows``) gave:

.. list-table::
   :header-rows: 1

   * - ``ROWS``
     - cells
     - flops
   * - 2
     - 20,514
     - 2,359
   * - 3
     - 27,506
     - 3,015
   * - 4
     - 35,433
     - 3,671

Four rows are 31% above the estimate, so ``ROWS`` is 3. Each row of eight
MACs costs about 7,900 cells, mostly the 8x8 multipliers and the INT32 adders.
The tile then sustains 24 MACs per cycle and the engine 96, and the
throughput target follows the three rows.

With three rows, an output row must be able to start at any row of the P
operand tile, or some rows could never be computed. The MATMUL therefore
names the first P row (0 to 7) instead of a half. Three rows starting at any
row lie in at most two lanes of the P strip, so a P read still enables only
two banks. A requantized output (24 bytes) is padded with zeros to one
256-bit egress beat.

Command order and the shadow registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile holds the executing command, two more in its queue and a third in
its command input register (Tile size). Back-to-back 256-deep commands then
run with no idle read slot, so the tile reaches 24 MACs per cycle. Short
commands are limited by the 12-beat drain instead.

A finished result is copied as soon as the shadow registers are empty, and
waits in the accumulators until then. A command's first read issues only when
the shadow registers are empty and no command older than its immediate
predecessor is still uncopied. The second condition matters for runs of
one-strip commands. Without it, command C can read while both A and B wait
for the shadow registers, and C's first product then overwrites B's result.
Long commands are not slowed, because their predecessor's predecessor has
long drained.

Hold
~~~~

A tile holds its array while ``drain_ready`` is low and while a first read
waits for the shadow registers. A hold stops read issue at a strip boundary;
strips already read finish into the accumulators. The top drives
``drain_ready`` low on every lane while the egress has a beat that it cannot
send, and on one lane while its result buffer holds more than 15 output
tiles (Result buffer bound). Egress
backpressure therefore reaches the arrays within 8 cycles, which a
quarter-time stall needs: at K = 128 each lane makes only about 3 bits of
result per cycle, and the result buffers alone would take thousands of cycles
of unbroken stall to fill.

Fill
~~~~

A fill writes one row strip to the four banks of one buffer. In revision A0
it uses only the odd cycles, so it never meets a read on a bank. The third
buffer of a command is idle, but A0 still fills it only on odd cycles. A
strip spends one cycle in the tile's fill input register and then waits in a
queue of three entries, in both revisions, and revision A1 adds no entry.
Why three entries are enough, and how they carry one strip per cycle in A1,
is given under Revision A1 (Fill ready and queue depth).

Timing points
~~~~~~~~~~~~~

Two timing points are fixed, and RTL assertions hold them:

- A MATMUL accepted on ``cmd_*`` in cycle c is registered in the sequencer in
  c + 1 and reaches the tile's command pins in c + 2. It issues its first read
  on the next even cycle after the tile's input register, and the strip is in
  the edge registers by c + 6, inside the budget of 8 cycles.
- An output leaves the tile within 24 cycles of its last k step.

The cycle in which a tile moves a queued command into execution is free
within these points, the drain bound and the sustained rate. The tile takes
it in the cycle of its predecessor's last read. Taken one cycle later, the
command would still issue its first read in the next even cycle, and only the
tile's command ready, and with it the cycle in which the top accepts later
commands, would move. No figure that the bench measures changes then (runs
record ``bench-1.2``).

Tile size
~~~~~~~~~

Every queue, counter and pointer of the tile is sized to what legal traffic
can bring into it. Legal traffic here is what the top sends: well-formed
commands (K from 1 to 128, bases that are multiples of 4), strips only after
``fill_ready`` was seen high, and ``drain_ready`` as the result path drives
it. Release 1.4 removes the fourth fill queue entry and a bit from each fill
count, which legal traffic never used (Fill ready and queue depth). Every
other structure already matched its bound.

.. list-table::
   :header-rows: 1

   * - structure
     - 1.3
     - 1.4
     - what legal traffic reaches
   * - command input register and command queue
     - 1 + 2 commands
     - 1 + 2 commands
     - ``seq_ready`` is high only while both are empty, and three commands
       can arrive after it is sampled. An executing long command takes none
       of them, so all three slots fill.
   * - command queue ``queue_count``
     - 2 bits
     - 2 bits
     - 0 to 2
   * - command queue ``write_pointer``, ``read_pointer``
     - 1 bit each
     - 1 bit each
     - two entries
   * - fill input register and fill queue
     - 1 + 4 strips
     - 1 + 3 strips
     - at most four strips held, four only in a cycle that writes one
   * - fill queue ``queue_count``
     - 3 bits
     - 2 bits
     - 0 to 3
   * - fill strips pending and the wait counts
     - 3 bits
     - 2 bits
     - 0 to 3 (Fill ready and queue depth)
   * - sequencer ``strips_left``
     - 8 bits
     - 8 bits
     - K, 1 to 128, so bit 7 is set by K = 128
   * - sequencer ``strip_index``
     - 2 bits
     - 2 bits
     - strip 0 to 3 of an operand tile
   * - sequencer ``buffer_base``
     - 3 x 6 bits
     - 3 x 6 bits
     - any operand tile of a bank (word address bits 7 to 2)
   * - sequencer ``p_row``
     - 3 bits
     - 3 bits
     - first P row, 0 to 7
   * - sequencer ``uncopied_count``
     - 2 bits
     - 2 bits
     - 0 to 2, because a first read waits while two results are uncopied
   * - read pipeline
     - 4 stages
     - 4 stages
     - the array pipeline (Array and pipeline)
   * - drain ``beat``
     - 4 bits
     - 4 bits
     - beat 0 to 11 of an output
   * - shadow registers
     - 1 output
     - 1 output
     - one output drains while the next accumulates (Command order and the
       shadow registers)

The tile's data registers keep the widths of the arithmetic and the ports:

- A product register has 16 bits, which the range of an INT8 product
  (-16,256 to 16,384) needs.
- An accumulator and a shadow word have 32 bits. A legal output is a sum of
  at most 256 products, so its magnitude is at most 256 x 16,384 = 2^22, and
  24 bits hold every legal output. Bits 31 to 24 carry only copies of the
  sign. They stay, because the requirements set INT32 accumulators and the
  interface note gives the output in INT32 with wrapping arithmetic. A
  narrower accumulator would be an architecture change for design review.
- A queued fill strip keeps its buffer one-hot, one bit more than the code,
  so that the bank write enables come straight from flops.
- K is kept in 8 bits in the command input register, the queue entries and
  ``strips_left``. Seven bits with 128 held as 0 would count every legal K,
  but the tile would then not read bit 7 of ``seq_k_strips``, a pin that the
  interface note defines.

Synthesis removes the registers whose value is constant (row 0 of
``edge_p_zero``, the W and A bits of ``buffer_partial``), merges those that
repeat another (the op decodes of the executing command), and removes those
that feed only an assertion (the drain latency tracker).

The cells by unit come from a synthesis of the tile that keeps every module
apart (``flow/common/synth_modules.tcl``, with the flow's libraries and ABC
script), of commit 551dfa3 for 1.3 and 751a1fd for 1.4. A unit's clock gates
are counted with it. The last rows are the flow's flat synthesis
(``make build/tsa_tile/1_synth.v``, and ``make a1-synth`` for A1) of the same
commits, the 1.3 figures being those of run ``release-1.3``.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.3 cells
     - 1.3 flops
     - 1.4 cells
     - 1.4 flops
   * - fill input register, rotator and queue
     - 2,565
     - 699
     - 2,084
     - 559
   * - command input register and queue
     - 502
     - 92
     - 469
     - 89
   * - sequencer
     - 463
     - 75
     - 443
     - 74
   * - operand select and edge registers
     - 2,254
     - 176
     - 2,273
     - 176
   * - MAC array
     - 17,592
     - 1,152
     - 17,544
     - 1,152
   * - shadow registers and drain
     - 2,631
     - 839
     - 2,631
     - 839
   * - tile and reset register
     - 2
     - 1
     - 2
     - 1
   * - total, modules apart
     - 26,009
     - 3,034
     - 25,446
     - 2,890
   * - flat synthesis, A0
     - 25,935
     - 3,033
     - 25,366
     - 2,889
   * - flat synthesis, A1
     - 25,691
     - 3,033
     - 25,309
     - 2,889

The fourth entry held 139 flops behind a clock gate, and the narrower counts
save five flops (the fill queue count and four wait count bits). The fill
unit is 481 cells smaller, and the flat A0 netlist 569. The operand select
and the MAC array have the same RTL in both releases. Their figures differ
by less than 1%, which we have not traced, and the flat figures are the ones
that the flow uses.

Top
---

The sequencer keeps FILL and MATMUL commands in separate queues, so a MATMUL
that waits never blocks the ingress. A MATMUL goes to all tiles of its mask in
one cycle. Its wait bit orders it behind the earlier FILL strips to those
tiles only: the top holds it until those strips have left the fill router, and
the tile (``seq_wait``) orders it behind the strips in its own fill queue.

The ingress and the fill router sit at the west end of the spine, so only the
east tiles' fill buses run its length. In scatter mode consecutive beats go to
the tiles of the mask in turn, so a scatter fill to four tiles runs the
ingress at one beat per cycle in A0 while each tile takes a strip every other
cycle.

Fill router
~~~~~~~~~~~

The router writes every beat once into a store of two entries, whatever its
targets, with a bit for each strip that each target tile still owes. A tile
has one port register, which launches its oldest owed strip whenever the
tile's ``fill_ready`` is high. A tile whose ``fill_ready`` is high and that
owes nothing takes the first strip of an arriving beat straight from the
ingress bus. An entry is free when no tile owes a strip of it, and a beat is
written only into an entry that is free at the start of its cycle. The
ingress's ready is a register, so it promises a free entry a cycle ahead, and
it counts the entries whose last owed strip leaves in this cycle. Without
that count an entry would be seen free a cycle later, and two entries would
carry a scatter at two beats in three cycles.

A free entry and a port register are clocked whenever a beat may arrive,
whether or not one does, so that ``s_axis_tvalid``, which comes late in the
cycle, reaches no clock gate. Only the owed bits and the port's valid flag
follow the beat.

The two entries are derived from the two rates that the store must carry.

- Scatter to four tiles in A0, one beat per cycle. A tile gets a beat every
  four cycles. It takes the first strip from the bus in the cycle the beat
  arrives and the second from the store in the next, so each entry is free
  again one cycle after its write, and two entries alternate. Each tile then
  takes two strips in four cycles and writes one every other cycle, so it
  holds at most two strips and its ``fill_ready`` stays high.
- Broadcast in A1 while the arrays are held, one strip per cycle per tile.
  A beat needs two cycles of every target, one entry drains while the other
  takes the next beat, and the ingress takes a beat every second cycle.

A tile whose ``fill_ready`` is low keeps the entries whose strips it owes, and
the other tiles take their strips from the same entries. A broadcast runs at
the rate of the slowest target, which may lag the others by up to two beats,
as with the two entries per tile of release 1.0. In scatter mode a tile that
stops holds the ingress once both entries hold a strip that it owes, where
1.0 let the other tiles go on for two beats each. In A0 no tile stops during a
scatter fill, because its watermark is never reached. A core reset clears the
owed bits and the port registers' valid flags.

Result path
~~~~~~~~~~~

The result path has one 64-bit lane per tile. In split-K mode the four tiles
run the same command on their own K range, and the reduction adds the four
lanes beat by beat.

Each lane's queue holds seven beats, in a head register and six slots,
written straight from the drain pins. ``drain_ready`` is registered in the
top and again in the tile (``array_hold``), so the beats that may still
arrive after the top lowers it are the three already launched and the one
that this cycle's ready allows. The queue keeps ``drain_ready`` high while
at most three beats stay in it at the end of the cycle. Four places serve the loop, and three let a lane run
ahead of the others. A plain beat leaves the queue in the cycle after it
arrives. The queue fills only while split-K lanes wait for one another, or
while a lane waits for a shift after a write to the table.

The three extra places are there for split-K. A split-K beat leaves only
with the beats of all four lanes, and tiles reach a split-K output out of
step after a MATMUL on some of them, or after holds of different lengths. A
hold through the queue lasts at least four cycles, because the ready loop
takes three cycles to stop the drain and three to restart it, and a held
tile reads no strips. A lane held for a head start shorter than its hold would
fall behind by the difference and hold the other lanes in turn at the next
row, row after row. The extra places keep such a head start in the queue:

- A lane up to three cycles ahead keeps its extra beats in the queue and is
  never held. Its head start stays and costs nothing.
- A lane whose head beat waits W cycles while q beats stand behind it (q up
  to three, its head start) and beats keep arriving is held once W + q reaches
  four. The ready falls when the queue holds four beats, three more arrive,
  and it rises when the queue is down to four beats that include one leaving
  in this cycle. It is therefore low for W + q cycles. The last three beats
  leave while the drain restarts, so the lane comes out of the hold in step
  with its pops, with no head start.
- A lane d cycles ahead of the last one at a split-K row (d of four or more)
  waits d cycles and is held for d cycles. The tile reads a strip in every
  other cycle, so the hold delays its reads by d - 1 to d + 1 cycles, and the
  tile ends at most one cycle ahead of or behind the last one, which the
  queues take without a further hold.

Lane 0 adds the four queue heads of a split-K beat in one cycle into its sum
register, and lane 2 passes a phase register, so that tiles that run in step
write their buffers in alternate cycles. A beat leaves its queue only when its
row's shift stands in the lane's shift register. The requantizers then take
the beat from the queue head, the sum register or the phase register, and
write it into the packing slots of the lane's buffer in the same cycle. A
shift taken from the table in the cycle that it is read would reach the
packing slots through the table's 64-way select, which missed timing by 223 ps
at the clock tree stage.

The four lanes share one lookup port on the table. It is granted in turn, and
the granted index is registered, so the table is read in the cycle after the
grant and the value stands in a shift register a cycle later. Each lane holds
two shifts: the current one, for the row of its next beat, and the ahead one,
for the row after it (after a command's last row, row 0 of the next command in
the lane). A lane asks for a shift whenever one of the two is missing and not
on its way. A plain command needs no shift, so a lane with a plain head asks
only for the shifts ahead, and a requantized command behind it finds its
shifts held. In the last cycle of a row whose ahead shift is held or arriving,
it already asks for the shift two rows on, which goes into the ahead register
as that register frees. We need this because four lanes can start a row in the
same cycle, and a row is four beats. Asked only from the row's first cycle,
the last of four lookups is granted in the row's last cycle and misses the
next row's first beat by one cycle. Asked a cycle earlier, every lane is
granted within three cycles of asking (four lanes in turn) and its shift
stands in the register before the next row's first beat, for any set of lanes
that drain in the same cycles, with plain, requantized or split-K commands at
their heads. A command reaches its lane as its MATMUL issues, and a lane that
is idle then holds the command's first shift at most six cycles later. The
shortest time from a push to the command's first beat in the bench runs is 10
cycles.

A write to the table and a core reset clear both shift registers of every
lane, so a beat after a write waits for a lookup made after it, and no beat
uses a shift from before a reset. The waits that a write causes follow from
the lookup rule, whatever the spacing of the writes and so for any ``pclk``:

- A lane that lacks the shift of a beat that is due asks in every cycle until
  it is granted. The port goes in turn, so at most three other lanes come
  first, and the beat waits at most five cycles (three for the grant, one for
  the read and one for the register).
- From the cycle in which that value arrives the lane asks for the next row's
  shift, again granted within three cycles. The first beat of the next row
  therefore waits at most j more cycles, where j (0 to 3) is the waiting
  beat's place in its row, and the two waits together come to at most eight
  cycles. The lane is then ahead again. Plain beats never wait.
- A split-K beat takes lane 0's shift, so there lane 0's wait holds all four
  lanes, and lanes 1 to 3 do not wait for shifts of their own.
- While split-K rows drain back to back, lanes 1 to 3 still ask for their own
  shifts, which their beats do not use, and the port gives every lane one
  lookup a row, so a lane that lost its shifts to a write can stay one behind
  until it starts a requantized output of its own. That output's first beat
  then waits at most five cycles (j = 0), or, where the lane holds that row's
  shift but not the next, the first beat of its second row waits at most one.

A waiting beat holds its tile through the lane queue as above. A lane that
drains a plain or requantized output of its own pops each beat as it
arrives, so q is zero there, and its tile is held for the wait itself once
that reaches four cycles: at most 8 cycles after a write, and at most 5 at a
lane's first requantized output after split-K rows. At a split-K row a lane
can hold up to three beats of head start when lane 0's wait starts, and its tile is
then held for up to 11 cycles (8 + 3). The tile's hold flop follows the
ready a cycle later. A hold of H cycles costs a tile at most H + 1 cycles of
reads (a strip every other cycle), and a lane with q beats of head start loses
those q cycles of head start first, so the stream, which runs at the pace of its
last tile, loses at most the wait plus one: 9 cycles after a write, and 6 at
the later wait of lanes 1 to 3. Holds of different lengths leave the tiles
out of step, and at the next split-K row each tile ahead is held as above
and ends at most one cycle behind the last, one cycle more. Each write
therefore costs the stream at most 10 cycles, and 7 more where split-K rows
drain across it. A write clears the same state whatever came before it, so
each write adds at most these waits, and holds of writes that come close
together merge into a window no longer than the sum of theirs.

The packing slots hold a word until it is written, and each buffer holds the
first word of its next egress beat, so that the egress can send a beat from
any buffer in the cycle after its grant.

The egress queue is the output register and two spare entries. A grant needs
room for its beat even if nothing leaves in this cycle or the next, so that
``m_axis_tready`` reaches only the output register and the queue counters. A
granted beat arrives a cycle after its grant, so one beat per cycle needs both
spares. Counting the beat that ``m_axis_tready`` takes would save a spare, but
it puts the port's late input in front of the result buffers' read and
pointers, which missed timing by 206 ps at the clock tree stage. A registered
copy of the ready cannot take its place. The receiver may drop
``m_axis_tready`` in any cycle, and the second word of a granted beat is on
the buffer macro's output for one cycle only, so a beat must find an entry
even if nothing leaves in the cycle of its grant or the next.

The requantizer shifts each value by its channel's shift and rounds without
overflow, as a 33-bit add would. It takes the floor, the bit below the shift
and a sticky bit instead of a wide add, because a 32-bit rounding add
overflows for 0x7FFFFFFF shifted by 1 and turns 127 into -128. The sticky bit
and the overflow are taken from the value under masks of the shift, beside
the shift stages, so a value read from a lane queue reaches the packing slots
through the shift and the rounding alone. The overflow counts the carry of
the rounding (255 shifted by 1 gives 127, not -128), and a shift of 0 has no
guard or sticky bit.
``make requant-proofs`` proves with Yosys SAT, over every value and shift,
that the INT8 byte equals the rounding of the interface note, that the other
bits pass the value through, and that the result equals that of the 1.0
requantizer (whole when not saturating, the INT8 byte when saturating, since
1.0 sign-extended it). Both proofs reject a copy without the negative-tie term.
Each result buffer
(``fakeram_256x128``) is a circular FIFO for its lane and absorbs the four
lanes' bursts, up to 256 bits per cycle for short commands, against the
egress's one beat per cycle.

Result buffer bound
~~~~~~~~~~~~~~~~~~~

The egress does not always keep up with the drains, so each lane keeps a
watermark. A buffer is single ported, a write takes the port ahead of a read,
and an egress beat needs two reads: the first word into the holding register
when the port is free, the second in the cycle after the grant. A lane that
drains a plain output writes a word every second cycle and can read only in
the other cycles. When all four lanes write in the same cycles, every request
falls in the other half of the cycles, and the egress grants one beat every
two cycles against the one beat per cycle that four draining lanes write.
Lanes 0 and 2 pass one register more than lanes 1 and 3, so tiles that run in
step write in alternate cycles, but tiles 0 and 2 may run an odd number of
cycles apart from tiles 1 and 3. Back-to-back MATMULs of K = 1 keep a drain
busy in 82% of the cycles, so while the lanes keep that phase their buffers
gain words with every output, ``m_axis_tready`` stays high, and no stall
holds the tiles. No bound below
the buffer's 256 words therefore holds without the watermark. In run
``result-buffer``, a MATMUL of K = 3 to tiles 1 and 3 followed by MATMULs of
K = 1 to tiles 0 and 2 and to tiles 1 and 3 in turn brought lanes 0 and 1 of
the 1.2 RTL to 31 output tiles (177 words), where the watermark of 30 held
them. With the watermark removed, lane 0 reached 187 words in 4,000 cycles
and overflowed the 32-entry output-kind FIFO after about 4,090.

The other cases add nothing to this one:

- A stall window holds every tile from s + 3 to e + 3, however long it lasts,
  and ``m_axis_tready`` toggling in any pattern holds the tiles for every
  cycle in which a beat waits. During a hold a buffer takes only the beats
  already launched, which the bound below counts.
- A split-K reduction writes lane 0 alone, one word every second cycle. A
  buffer that writes every second cycle gives one beat every four cycles,
  which is its write rate, so lane 0 alone does not fall behind, and a stall
  holds its four tiles as above.
- A requantized output is two words and a plain one six, so mixing them
  changes the words of a tile, not the count of tiles that the watermark
  holds.

A lane holds its tile while its buffer holds more than 15 output tiles
(``TILE_LIMIT``). An output tile counts from its first beat at the packing
slots to the egress read of its last word, so room falls in the cycle c in
which the first beat of a 16th tile arrives. ``drain_ready`` is then low from
c + 2 and the tile's ``array_hold`` from c + 3, so the tile launches at most
two beats after cycle c. Between the tile's drain output register and the
packing slots a beat can wait in the drain output register, the seven places
of the lane queue and, on lanes 0 and 2, the split-K sum or the phase register, so
at most eleven beats reach the packing slots after the 16th tile's first. An
output has 12 beats, so no 17th tile starts. A buffer therefore holds at most 16 output
tiles, or 96 words of plain outputs, and the output-kind FIFO has 16 entries.
The same count holds for lane 0 in split-K mode, whose beats are the sums of
four queue heads.

The watermark must not hold a lane that the egress still needs. Room rises
when the egress reads the last word of the oldest tile. The buffer then
holds at least 14 whole egress beats (14 requantized outputs and part of the
16th), and one buffer gives at most one beat every two cycles, so the egress
has 28 cycles of beats from that lane. The released lane's next output
completes an egress beat about 20 cycles later, so the egress does not go
idle on its account. In the run above, the watermark of 15 held lanes 0 and
1 at 16 output tiles (89 words), and the egress sent 16,398 beats, as many as
with a watermark of 30. No bench run brings a buffer above two output tiles,
so the watermark never acts in the bench. ``make bench-probe`` adds a run of
its own (``watermark``) whose short MATMULs bring every lane to 16 output
tiles, and it rejects a copy with the watermark at 30 over the 16-entry FIFO
(runs record ``result-buffer``). Two RTL assertions in the result buffer
check in every bench and probe run that a buffer holds at most 16 output
tiles and 96 words.

``make bound-proofs`` proves the bound by induction on one lane of the RTL
(lane queue, lane control, result buffer and its kind FIFO) in a free
environment: the tile may send in any cycle that ``array_hold`` allows, the
egress may grant and stall in any cycle, and pops and table grants are free.
A lane command queue of at most eight entries is the only assumption. The
proof closes at length 2 for lanes 1 and 3 and for lanes 0 and 2, and shows
at most seven beats (eight on lanes 0 and 2) reaching the packing slots after
the 16th tile's first, fewer than the eleven derived above (runs records
``result-buffer`` and ``split-step``).

Top size
~~~~~~~~

The plan estimated the top's own logic at about 14,000 cells. Its synthesis
at the RTL freeze of release 1.0 gave 34,607, against a ceiling of 28,000.
Two structures held most of the difference. The fill router kept a broadcast
beat once in the queue of every tile that it went to, two beats per tile
(2,164 flops), and the result path staged each lane's beats in an input
register, a three-entry queue, a requantizer input register and the
requantizers' own result register. Release 1.1 keeps one store for all tiles,
and a lane's four queue slots and its requantizer input register, as
described above.

Release 1.1 also saves cells that the organisation does not set.

- Entries written at a pointer have a clock gate each instead of a hold mux
  (the ingress FILL queue, the lane command queues and the MATMUL tracker).
  The response queue kept its muxes in 1.1, since the enables of its gates
  came late from the completion logic.
- The kit's flops have only an inverted output. Registers that drive the tile
  pins, the buffer macros' data pins or the egress port hold their data
  inverted, so that no inverter follows them.
- The requantizer shifts the value once, with a guard bit and a sticky bit,
  instead of selecting the low byte of the floor and masking the dropped and
  the overflowing bits apart, and only its low byte depends on the mode.

The cells of the top's own logic by unit, from a synthesis that keeps every
module apart, and the flow's flat synthesis (runs record ``top-cells``):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 cells
     - 1.0 flops
     - 1.1 cells
     - 1.1 flops
     - 1.3 cells
     - 1.3 flops
     - 1.4 cells
     - 1.4 flops
   * - fill router
     - 7,036
     - 2,716
     - 5,247
     - 1,111
     - 5,247
     - 1,111
     - 5,247
     - 1,111
   * - ingress
     - 1,367
     - 197
     - 904
     - 195
     - 924
     - 195
     - 942
     - 195
   * - command and sequencer
     - 4,155
     - 767
     - 3,930
     - 764
     - 3,189
     - 764
     - 3,169
     - 764
   * - lane control and queues
     - 5,732
     - 1,460
     - 4,712
     - 1,468
     - 4,828
     - 1,468
     - 4,448
     - 1,476
   * - reduction and requantizer
     - 8,395
     - 1,126
     - 6,954
     - 782
     - 6,946
     - 482
     - 6,842
     - 482
   * - result path and FIFOs
     - 5,056
     - 1,344
     - 4,628
     - 1,344
     - 4,140
     - 1,268
     - 4,140
     - 1,268
   * - egress
     - 3,986
     - 789
     - 3,996
     - 789
     - 3,996
     - 789
     - 2,384
     - 796
   * - APB
     - 217
     - 66
     - 217
     - 66
     - 217
     - 66
     - 217
     - 66
   * - top and resets
     - 18
     - 8
     - 18
     - 8
     - 18
     - 8
     - 18
     - 8
   * - total, modules apart
     - 35,962
     - 8,473
     - 30,606
     - 6,527
     - 29,505
     - 6,151
     - 27,407
     - 6,166
   * - flat synthesis (``synth_cells``)
     - 34,607
     - 8,457
     - 29,923
     - 6,511
     - 27,946
     - 6,135
     - 25,635
     - 6,150

Release 1.3 brings the top's own logic to 27,946 cells, under the ceiling,
with three changes:

- The output-kind FIFO of each result buffer has 16 entries instead of 32,
  the bound that the watermark gives (Result buffer bound).
- The requantizer input register is gone. A lane looks its shifts up a row
  ahead, and a beat leaves its queue only with its row's shift in the lane's
  shift register, so the requantizers take the beat and its shift from flops
  and write the packing slots in the same cycle (Result path).
- The response queue clocks each entry through a gate whose enable comes
  from the write pointer and the count, which are registers. The free entry
  at the write pointer and the two after it are clocked in every cycle and
  take the word that would land there, so the completions, which arrive late
  from the trackers, reach only data inputs and the hold muxes go.

The egress keeps its second spare entry (Result path). What remains is
mostly data path whose width the ports set: the fill ports' 512 bits with
their five-way select, the eight requantizers, the packing slots and first
words of the four result buffers, and the egress queue.

Release 1.4 gives the lanes their early shift lookup (Result path), which adds
56 cells to the four lane controls, and reads the egress words and the lane
queue heads through one-hot selects. The buffer number of the arriving beat,
the output register's source (spare 0, spare 1 or the arriving beat) and the
lane queues' read pointers were binary, so every data bit decoded them
again, in about ten cells a bit in the egress as ABC maps it, and a lane's
read pointer bit reached 152 pins through one buffer. The egress keeps a
one-hot register beside each binary one, loaded from the grant and from the
queue counters' next values, and the lane queues' read pointers are one-hot.
Every data bit is then an AND-OR of its sources. The egress falls from 3,996
to 2,384 cells and the lane queues from 2,976 to 2,448, for 15 more flops,
and the flat synthesis gives 25,635 cells (runs record ``egress-select``).
The lane queues then grow from four beats to seven for split-K (Result
path). Read through a seven-way select, their heads took the split-K sum
12 ps past the period at placement, so each head is now a register of its
own, loaded from the drain pins or the oldest slot, and the sum starts at a
flop. The flat synthesis gives 27,082 cells (runs record ``split-step``).

Queue depths
~~~~~~~~~~~~

Every queue of the top and what sets its depth:

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - set by
   * - command input registers
     - 2
     - ``cmd_ready`` is a register, so a command taken in the cycle in which
       the head leaves finds the head's entry still full. Two entries take
       one command per cycle.
   * - commands in flight
     - 16
     - the interface note (Completion)
   * - response queue
     - 16
     - one completion for each command in flight, so that no completion
       source waits
   * - ingress FILL queue
     - 4
     - one FILL to each tile for the next operands, accepted while the
       MATMULs of the current ones run
   * - fill store
     - 2
     - the scatter and A1 fill rates (Fill router)
   * - sequencer MATMUL queue
     - 4
     - one waiting MATMUL for each tile, so that FILLs issued after the next
       MATMUL to every tile reach the ingress
   * - MATMUL tracker
     - 8
     - the executing MATMUL and the next one waiting in each of the four
       tiles, for long MATMULs issued to one tile each. An output that is
       still draining delays only the issue of the MATMUL after the next.
   * - lane command queues
     - 8
     - the tracker. A lane command is pushed at the issue and leaves with the
       last beat of its output from the lane queue, before the MATMUL
       retires.
   * - lane queues
     - 7
     - the registered ``drain_ready`` loop (four) and a split-K head start of up to
       three cycles (Result path)
   * - output-kind FIFO
     - 16
     - the watermark (Result buffer bound)
   * - egress queue
     - 3
     - the output register and two spares, for one grant per cycle without
       ``m_axis_tready`` in the grant (Result path)
   * - APB crossing
     - 1
     - one access at a time, which APB allows

The response queue could hold 15, since the port register holds the 16th
completion, but its pointers would then need a wrap. The FILL queue and the
MATMUL queue are sized by the command stream that software issues, not by a
rate.

APB and the clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB registers are decoded on ``pclk``. Every register is a core register,
so each access crosses to ``clk`` by a four-phase request and acknowledge in
``apb_cdc``, the only module that holds crossing logic. The idle state, no
request and no acknowledge, is the reset state of both sides. Each side sees
the other's synchronized reset, so a reset of one domain alone ends the
handshake cleanly: a write is never performed twice, and never performed
without a request. An access while the core is in reset completes with
``apb_pslverr``. A toggle handshake was rejected because it misfires when
only one side resets.

Resets
~~~~~~

Each clock domain has a reset synchronizer wrapper with asynchronous
assertion and synchronous release, built from the kit's asynchronous-reset
flop and bypassed by ``test_mode``. All other flops use a synchronous reset,
since ASAP7 scan flops have no asynchronous one. Every ready and valid output
is gated by its domain's asynchronously asserted reset, so no port accepts or
offers a transfer in the first cycle of a reset. The top registers the core
reset once more before it fans out to each tile. The outcome of a reset of
each domain alone is given in the interface note.

Scan and clock gating
---------------------

Every flop except the reset synchronizers is a scan flop (``SDFH*``). Each
tile has four chains. The top has 16 chains that pass through the tiles and a
chain of its own for the ``pclk`` domain, so no chain mixes clocks. Scan is
inserted after synthesis by our own script, which swaps flops after the
floorplan and stitches by location after global placement.

Clock gates (``tsa_clock_gate`` around the kit's ICG, test enable on
``scan_en``) cover the accumulators, shadow, edge and product registers, the
fill queues and the fill store, the result path, the command, response and
lane command queues and the register banks.

Floorplan
---------

Tile
~~~~

The tile outline comes from the cell and macro area at 52% utilization:

- macros: 12 x 8.36 um x 42.0 um = 4,213 um2;
- standard cells: about 3,800 um2 planned, taken from the first synthesis;
- core: (3,800 + 4,213) / 0.52 = 15,400 um2, about 128 x 120 um (aspect
  1.07).

The SRAM pins are all on the macro's left edge, on M4, so each macro is R0 or
MY and faces its pins toward the logic. Pairs face each other across a shared
channel of about 6 um, so a pair is 2 x 8.36 + 6 = 22.7 um wide.

- The W block, two pairs stacked, is 22.7 um wide and 84 um tall. It stands
  at the west edge from y = 36 to 120 um, so it faces the 4-wide edge of the
  array. Below y = 36 there is room for the spine-side logic.
- The A and G banks form a row of four pairs, 4 x 22.7 = 91 um, along the
  north edge from x = 23 to 114 um and y = 78 to 120 um. They face the 8-wide
  edge.
- The array, the Q select and the rotators sit between the banks. The shadow
  registers, drain, fill queue, write rotator and command queue sit in the
  band along the spine edge, where every pin is.

G feeds both edges and reaches the P rotator across 40 to 140 um, about 40 ps
of wire.

Top
~~~

The top is about 340 x 280 um. Two tile rows of 120 um and a spine of 40 um
give the height. The spine carries every west-to-east net, because the top
has no horizontal signal layer over a tile. With the fill router at the west
end, about 729 nets cross the spine's narrowest point, which fits in 40 um of
M4 and M6 tracks with room for local nets.

- ``u_tile2`` and ``u_tile3`` stand north of the spine, 12 um apart at most.
- ``u_tile0`` and ``u_tile1`` stand south of it, mirrored (MX) so that their
  pins face north. The SoC's 20 x 20 um monitor keep-out sits in the channel
  between them, level with their arrays, so that channel is about 30 um wide
  and the lower tiles sit out of line with the upper ones.
- The four result buffers (16.72 x 84 um, pins on a vertical edge) stand at
  the east end as two pairs that face each other across a channel.
- Ingress pins are on the west edge, egress on the east, command, APB, clocks,
  resets and test on the south.

Power
~~~~~

The tile uses M1 rails, M5 straps across the macros (whose supply pins are on
M4) and M6 straps, with its supply pins on M6. The top adds M7 straps that
join the tiles' M6 pins, and M8 and M9 carry only power, with the supply pins
on M9. For static IR drop each 256x32 bank is taken as 2 mW and each 256x128
result buffer as 5 mW. The drops of the two levels add, so the 3% budget is
shared as 1% in the tile and 2% at the top.

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made in metal alone
once the base layers are committed. Revision A1 of the tile is made that way
from release 1.4. A spare is a standard cell placed with the logic and joined
only to its supplies, a tie cell and, for a flop, the core clock.

Sizing
~~~~~~

We size the spares from the fixes that the block has needed or may need:

- The A1 change needs one two-input AND at the fill grant. Its output takes
  over the grant net, which has 13 loads in the routed A0 tile, most of them
  in the bank address select (run ``tile-a1-eco``), so the AND must drive
  like a buffer.
- Before the change was reduced to one gate, the plan allowed about 120
  gates and six flops for it, on the address path beside the macros.
- Of the weaknesses that we list, those that could call for logic late are
  a take cycle or a watermark of a queue (a comparator of a few gates and a
  flop, at the tile's sequencer or beside the top's result buffers) and a
  hold or port-skew miss found after the base layers (a buffer, made from an
  AND or OR with its inputs joined, or from two inverters).

A fix therefore wants a few gates of each kind and one or two flops within a
short wire of the logic that it changes, and more of them where late changes
have fallen. The unit is a set of ten cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per set
     - note
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     -
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     -
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     -
   * - ``and2``
     - ``AND2x4_ASAP7_75t_L``
     - 1
     - twice the drive of the AND2x2 that carried the A1 grant
   * - ``or2``
     - ``OR2x4_ASAP7_75t_L``
     - 1
     -
   * - ``ao22``
     - ``AO22x2_ASAP7_75t_L``
     - 1
     - the mux, with a spare inverter on one select, since the kit has no mux
       cell
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - the design's own scan flop

A set takes 1.24 um2. Each cluster of one or two sets has one
``TIELOx1_ASAP7_75t_L``.

Placement
~~~~~~~~~

The core is cut into square windows from its lower left corner. Every window
of which at least a quarter is standard-cell rows gets a cluster of one set,
at the free row point nearest the window's centre, so no logic is more than
about one window from a set. Windows with less than a quarter of rows, such
as the bank channels, are covered by their neighbours. Beside named logic a
cluster holds two sets. Its site is the mean location of that logic's placed cells, or the
nearest free row point within 20 um.

.. list-table::
   :header-rows: 1

   * - level
     - sites
     - sets each
     - clusters
     - spares
   * - tile
     - windows of 20 um with at least 100 um2 of rows
     - 1
     - 24
     - 240
   * - tile
     - fill grant (the phase register, ``u_sequencer.fill_slot_reg`` or
       ``u_sequencer.phase_odd_reg``, and the cells on its QN)
     - 2
     - 1
     - 20
   * - tile
     - ``array_hold_reg`` and the cells on its QN
     - 2
     - 1
     - 20
   * - tile
     - bank address select (the cells that drive the 96 SRAM address pins,
       behind any buffer)
     - 2
     - 1
     - 20
   * - top
     - windows of 40 um with at least 400 um2 of rows
     - 1
     - 18
     - 180
   * - top
     - the spine's centre line, every 40 um, halfway between the windows'
       centres
     - 1
     - 8
     - 80
   * - top
     - 3 um out from the middle of each result buffer's pin edge
     - 2
     - 4
     - 80

The tile has 300 spares and 27 tie cells, 1.2% of its 25,469 cells at global
placement. The top has 340 spares and 30 tie cells, 1.2% of its 27,326 own
cells. The spine's windows and its own sites put a set about every 20 um
along it. Within 20 um of the fill grant or the bank address select stand 14
sets, 126 gates and 14 flops, which covers the plan's estimate for the A1
change. The counts of windows follow the floorplan, so the check below
recomputes them from the rows.

Connections
~~~~~~~~~~~

- Every input of a spare, other than a flop's ``CLK``, is tied low by its
  cluster's tie cell. Outputs are left open.
- Spare gates, tie cells and tie nets are ``dont_touch``, so that repair
  neither sizes nor buffers them. Spare flops are not, because the tree
  builder moves their clock pins onto its leaves and stops on a
  ``dont_touch`` sink (ODB-0370).
- A spare flop's ``CLK`` is on the net of the ``clk`` port, the ungated core
  clock, so the tree builder hangs it on an existing leaf of the register
  tree. Its ``D``, ``SI`` and ``SE`` are tied low and ``QN`` is open.
- The spares are inserted after global placement and after the scan stitch,
  so that no spare flop is in a chain, and before port buffering and
  repair. In the tile this is the global placement stage, at the top the end
  of its global placement stage, ahead of the placement stage's repair.
  Detailed placement legalises them with the rest. The tie cell of each
  cluster carries the site's label (property ``spare_site``).

A spare flop joins no chain until a change uses it, so the chains keep their
lengths. A change that uses one links it into the chain of a flop beside it,
in the same metal change. The spare's ``SI`` takes the net on that flop's
``SI``, the flop's ``SI`` takes the spare's ``QN``, and the spare's ``SE``
moves from the tie cell to that flop's ``scan_en`` net. The chain grows by
one flop and one inversion, since ``SDFH`` has only ``QN``, so the chain
lengths and polarities that the scan shift test expects must be taken again
from the changed netlist. A spare flop has no reset. A change that keeps
state in one resets it through a spare gate on its ``D``, for example an AND2
with the level's synchronous reset, because a flop that feeds back on itself
would otherwise stay unknown in the four-state run.

Utilization
~~~~~~~~~~~

Spares do not count in the floorplan's utilization. The outline is derived
from the synthesized cells at 52% before the spares exist, and the floorplan
and scan check measures utilization on the floorplan database, so the tile
outline stays 122.688 x 125.28 um (15,370.4 um2) with its pins in the same
order. The spares come out of the room left for repair, the clock tree and
hold buffers. In the tile they take 38.4 um2, 0.26 points of the core, and at
the top 43.4 um2, 0.18 points of its rows (run ``spares``).

Check
~~~~~

The floorplan and scan check holds every placed database that it reads to
this plan. It fails when a cluster's content differs from its sets, when a
window, spine position or named-logic site has no cluster or two, or a
cluster stands at no site of its label, when an input is off its cluster's
tie cell or an output is in use, when a gate or tie cell is not
``dont_touch`` or a flop is, and when a spare flop reaches ``clk`` through
anything but buffers and inverters or is in a chain. A flop counts as a
spare only with its ``SI`` on a spare tie cell, so every other scan flop must
still be in a chain.

Clocks
------

``clk`` enters on the south edge in the keep-out channel, runs to the middle
of the spine and along it to each tile's clock pin, at the middle of the
tile's spine edge, and to the top's registers and result buffers. A tile's
own tree is built inside the tile, with about 250 ps of insertion. The top
tree is balanced against the latency in the tile's timing views. SRAM clock
pins are taken off the macro tree and hung on the register tree, because a
late SRAM clock eats the 50 ps of hold that the SRAM inputs need. ``pclk`` has
its own small tree by the south edge.

Budgets
-------

Every tile input is captured by a flop near its pin, and every output leaves
a flop. We budget the tile ports at 450 ps in and 450 ps out. The top then has
450 ps, less its own clock-to-output, to reach a tile pin. Crossings and
asynchronous inputs are bounded by ``set_max_delay`` of at most 1.0 ns.

Revision A1
-----------

A1 lets a pending fill take an even cycle while the array is held. The
customer's loader firmware needs this, but the change still awaits approval,
so both revisions are delivered. It is made on the routed A0 tile as a change
to metal and via layers only, so that it can follow A0's base layers. Every
cell stays in its place, fill included, and macros, pins, clock tree and power
grid are kept. The change takes its gates from the tile's spare cells (Spare
cells), and a flop that a change needs is a spare flop, which is already on a
clock leaf and joins a scan chain as that section describes.
With egress stalled a quarter of the time, A1 fills at one strip per cycle per
tile during the stalls, where A0 fills at one strip every other cycle. The A1
RTL is the A0 RTL with the patches in ``eco/`` applied, and no port changes.

Each statement below is marked with the revisions that it holds for.

Read and fill grant
~~~~~~~~~~~~~~~~~~~

Here the array counts as held in a cycle when ``array_hold`` is high, that is
when ``drain_ready`` was low at the tile's pin in the cycle before. A first
read that waits for the shadow registers holds the array in the sense of the
Hold section above, but it does not open an even cycle to a fill.

- Both: reads issue only in even cycles in which ``array_hold`` is low.
- A0: fills take the odd cycles only (``fill_slot = phase_odd``).
- A1: fills take the odd cycles and every even cycle in which ``array_hold``
  is high (``fill_slot = phase_odd | array_hold``). Such an even cycle writes
  the head of the fill queue whenever a strip is pending.
- Both: a fill never meets a read on a bank, because the read grant and the
  fill grant read the same ``array_hold`` flop in the same cycle. An even
  cycle that is idle for another reason (no command, or a first read that
  waits for the shadow registers or for its fills) stays unused.

The grant stays a function of two flops, so each bank address is still formed
in the cycle in which it issues, from the step counter and the grant. The
gate adds one level ahead of the address select. The slack that the Design
review (Revision A1) gives for it was measured on the 1.0 tile, with a gate
placed at its pins, so for each build the A1 ECO stage's report of the
worst paths through the spare gate and the timing of the A1 sign-off cover
it. Granting the other idle even cycles as well would put the read grant's
inputs ahead of the address select, and A1 does not do it.

Strips already read when the hold begins finish into the accumulators as in
A0. They do not use the banks again, because a read occupies its bank only in
its issue cycle and its data reach the edge registers in the next, odd cycle.

The change needs no flop and one gate, against the plan's estimate of about
120 gates and six flops. Both flops have only an inverted output, so the
grant's inverse becomes an AND of the two. The ECO connects the spare AND2
nearest the grant's pins to the inverted outputs of the phase register and of
``array_hold_reg``, drives the old grant net from it, and moves the phase
toggle and the next scan input to the phase register's own output. Synthesis
of A0 names the phase register after its alias (``u_sequencer.fill_slot_reg``)
and synthesis of A1 names it ``u_sequencer.phase_odd_reg``. The ECO keeps
A0's name, because a renamed instance would count as a removed and an added
cell, and sign-off's equivalence check pairs renamed registers.

Hold onset and release
~~~~~~~~~~~~~~~~~~~~~~

- Both: a tile's array is held in cycle n + 1 when its ``drain_ready`` pin is
  low in cycle n.
- Both: the top lowers ``drain_ready`` on every lane two cycles after an
  egress stall cycle (``m_axis_tvalid`` high and ``m_axis_tready`` low),
  through the stall register of the egress and the ``drain_ready`` register
  of the result path. A stall whose first cycle is s and whose last cycle is e
  holds every tile from cycle s + 3 to cycle e + 3. Onset and release take
  three cycles each, inside the bound of 8 cycles in the interface note.
- Both: a lane holds its own tile as well while its queue holds a beat that
  does not leave in this cycle, or while its result buffer holds more than 15
  output tiles.
- A1: the tiles write a pending strip in every cycle from s + 3 to e + 3.
  From s + 3 a tile first writes the strips that it held at the onset (at
  most four, with its input register), and the ``fill_ready`` loop takes
  about three more cycles to deliver one strip per cycle. The ingress
  therefore reaches one beat every two cycles about ten cycles after s, and
  the interface note measures the rate from s + 16.

Fill ready and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions have the same fill queue and ``fill_ready``. Release 1.4 sizes
the queue at three entries behind the input register, which is the most that
legal traffic uses. Review finding R8 asked whether the queue is deep enough
for one strip per cycle across the registered ``fill_ready`` loop. We count
the loop as follows.

- The tile samples the strips held in its input register and queue in cycle
  n, and ``fill_ready`` leaves a flop in n + 1.
- The top reads ``fill_ready`` at its pin in n + 1 and loads its port
  register, so the strip is on the tile's pins in n + 2 and in the input
  register in n + 3.
- The strips on the pins in n and n + 1 were launched earlier, so three
  strips can arrive after any sample.

In both revisions ``fill_ready`` is high while at most two strips are held.
Two held and three in flight would make five with no write, but a pending head
is written in every odd cycle, and that bounds the queue at three.

- The count can rise above two only from a cycle t in which two strips are
  held and three are held in t + 1. A strip arrived and none was written in
  t, so t is an even cycle (in A1, an even cycle without hold). The queue
  holds at least two strips in t + 1, which is odd, so its head is written
  then.
- A strip is on the pins in cycle k only if at most two strips were held in
  k - 2. While three or more are held from t + 1 on, only the strips on the
  pins in t, t + 1 and t + 2 can arrive, in t + 1 to t + 3. At most
  2 + 3 - 1 = 4 strips are then held, and four only in t + 3, which is odd
  and writes the head. The count then falls until it is two again.
- Four strips are therefore held only in a cycle that writes one. The input
  register's strip always finds an entry, so the register has no hold, and a
  fourth entry would never be used.

At one write per cycle the loop settles with two strips held, the one in the
input register and the head being written, so ``fill_ready`` stays high and A1
takes one strip in every cycle of a hold. Three entries cost no rate. The
watermark stays at two held, because a watermark scaled to the smaller queue
(ready at one held) would cap A1 below one strip per cycle.

The counts that follow the fill queue take the same bound.

.. list-table::
   :header-rows: 1

   * - count
     - range
     - bits
     - derivation
   * - ``queue_count`` (fill queue)
     - 0 to 3
     - 2
     - three entries, and a strip moves in only when one is free
   * - ``strips_pending`` (fill queue to command queue)
     - 0 to 3
     - 2
     - strips held after this cycle's head write; four are held only in a
       writing cycle
   * - ``input_fills_held``, ``entry_fills_ahead``, ``head_fills_ahead``,
       ``exec_fills_ahead``
     - 0 to 3
     - 2
     - a waiting command takes ``strips_pending`` in its first cycle in the
       command input register and counts down on every fill write, so no
       count exceeds the one it started from

In release 1.3 the wait counts had three bits, and a command's count started
from the strips held before that cycle's write, up to four. It now starts
after the write. The stored counts are those of release 1.3, so every first
read issues in the same cycle as before. The assertion
``fill_queue_bound`` fails if a strip ever finds three entries full with no
write, and every bench run of both revisions checks it.

The top counts FILL commands for the wait bit, not strips. Its
``fill_outstanding`` and the sequencer's ``fills_ahead`` and wait counts hold,
for each tile, the FILLs accepted and not yet handed to the tile in full.
They are bounded by the ingress FILL queue of four (Queue depths), so they
keep three bits, and the tile's queue does not set them. The top is
unchanged.

Fill queue bound. ``make fill-proofs`` proves the bound by induction on the
RTL of the fill queue and of the whole sequencer, which gives the fill grant,
for A0 and for A1 (the ECO patch applied to a copy). The sequencer's command,
shadow and ``drain_ready`` inputs are free, and so is the tile reset after the
first cycle. The only assumption is the top-to-tile handshake of the interface
note (Tile ports), under which the top launches a strip only in a cycle in
which it sees ``fill_ready`` high, and its port register puts the strip on the
tile's pins in the next cycle. The harness counts the strips that have arrived
and are not yet written, and we prove three things. The count always equals
the strips in the input register and the queue, so no strip is lost at the
input register or over a full queue. At most three of them wait beyond the
input register. A head is written only from a non-empty queue. The
fill queue's and the grant's own assertions are proven with them. Both
revisions close at induction length 4, and a limit of two strips is exceeded
by a 9-cycle trace, so the bound is exact. Copies with the watermark at three
held strips, or with a grant that skips the odd cycles while a command waits,
are rejected by counterexamples of 11 and 8 cycles. The target took 5 s on
1cd4d35, with the four-entry queue and again with the three-entry RTL of the
tile respin, and runs in CI's ``requant-proofs`` step.

End of a hold, and reset
~~~~~~~~~~~~~~~~~~~~~~~~

- A1: when the hold ends, the first even cycle without hold goes to reads
  again, and a strip that waits at the head is written in the next odd cycle.
  No strip is dropped or written twice, and ``fill_ready`` follows its
  watermark as before, so the top sees the rate fall back to one strip every
  other cycle.
- Both: fills never delay a read, since an A1 fill takes only an even cycle in
  which no read can issue. The timing points, the throughput and the drain
  bound are those of A0.
- Both: a waiting MATMUL starts after the last strip that it waits for has
  been written, in whichever cycle that was.
- A1: ``array_hold`` resets high, so the cycles of a tile reset after its
  first, and the first cycle after it, are fill cycles, but the queue is
  empty then. A core reset with fills in flight has the outcome that the
  interface note gives for A0. A strip at the head may still be written in
  the first cycle of the tile's reset, the queue and the input register are
  then emptied, and the operand banks must be taken as unknown.
