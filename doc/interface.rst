Mackenzie-TSA interface
=======================

This note gives everything that can be seen at the ports and registers of
``tsa_top`` and of the hardened tile ``tsa_tile``. The testbench and the
reference model are written from it. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

All core logic runs on the rising edge of ``clk``. The APB registers run on
``pclk``, which is asynchronous to ``clk``. Both resets are active low.

Top ports
---------

Every input is sampled on the rising edge of its clock. Every output leaves a
flop or a gate after one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released on ``clk``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, asserted asynchronously, released on ``pclk``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while scan chains shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - clk, pclk
     - chains 0 to 15 on ``clk``, chain 16 on ``pclk``
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - clk
     - ingress handshake (AXI4-Stream)
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - two row strips, the first in bits 127:0
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - closes the last beat of a FILL
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - clk
     - egress handshake (AXI4-Stream)
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - one beat of a result, two result words, the first in bits 127:0
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of an output tile
   * - ``m_axis_tid``
     - out
     - 2
     - clk
     - result buffer, equal to the tile that computed the output
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - clk
     - command handshake
   * - ``cmd_data``
     - in
     - 64
     - clk
     - command word
   * - ``cmd_rsp_valid``, ``cmd_rsp_ready``
     - out, in
     - 1
     - clk
     - completion handshake
   * - ``cmd_rsp_data``
     - out
     - 16
     - clk
     - completion word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB completion and error

The three valid/ready interfaces at the top follow AXI4-Stream rules: a
transfer takes place in every cycle in which valid and ready are both high,
and valid, once high, holds with its data until the transfer. Ready may wait
for valid.

Operand layout
--------------

An 8x8 INT8 operand tile is 16 blocks of 2x2 values. Block (i, j) covers
matrix rows 2i and 2i + 1 and columns 2j and 2j + 1. A bank word is one block,
row-major, low byte first: byte ``2a + b`` of the word is element (2i + a,
2j + b).

A strip is 128 bits, four words called lanes, lane L in bits ``32L+31:32L``.
Byte ``2a + b`` of lane L, that is strip byte ``4L + 2a + b``, is called
element (a, 2L + b) of the strip.

- Row strip i of an operand tile: lane L is block (i, L). Its element (a, c) is
  matrix element (2i + a, c).
- Column strip j: lane L is block (L, j) transposed. Its element (a, c) is
  matrix element (c, 2j + a). A column strip is therefore a row strip of the
  transposed tile.

Block (i, j) is stored in bank ``(i + j) mod 4`` of its buffer, at word
``base + i``, where ``base`` is the tile's first word (a multiple of 4). Each
tile has three buffers, W (0), A (1) and G (2), of four banks of 256 words.

A fill strip written at word address ``w`` is taken as row strip
``i = w mod 4``: its lane L goes to bank ``(i + L) mod 4`` at word ``w``.

Products
--------

The array has ``ROWS`` rows, and ``ROWS`` is 3 (see Output size below). A
MATMUL computes one ``ROWS`` x 8 output ``acc[r][c]`` (r 0 to ``ROWS`` - 1,
c 0 to 7) in INT32 with wrapping arithmetic:

``acc[r][c] = sum over k of P[r][k] * Q[k][c]``, all values signed INT8.

The reduction runs over ``2 * K`` steps, where K is the command's strip count
(1 to 128). Strip s (0 to K - 1) of an operand starting at word ``addr`` comes
from operand tile ``t = s div 4`` at base ``addr + 4t`` (modulo 256), strip
``s mod 4`` of that tile. It supplies k steps ``2s`` and ``2s + 1``.

- Q strip s, element (a, c) is ``Q[2s + a][c]``.
- P strip s, element (a, n) is ``P[n - p][2s + a]`` for n from ``p`` to
  ``p + ROWS - 1``, where p is the command's first P row (0 to 7). Output row
  r therefore takes element ``n = p + r`` of the P strip. With ``ROWS`` = 3
  these elements lie in at most two lanes. A row with ``n`` above 7 lies past
  the operand tile: its P values are taken as zero, so that output row is
  zero.

.. list-table::
   :header-rows: 1

   * - op
     - product
     - P buffer, strips
     - Q buffer, strips
   * - 0
     - forward, Y = W X
     - W, column
     - A, row
   * - 1
     - input gradient, dX = W^T dY
     - W, row
     - G, row
   * - 2
     - weight gradient, dW = dY X^T
     - G, column
     - A, column

Output size
~~~~~~~~~~~

The first synthesis of the tile gave about 35,400 cells with four array rows,
against a plan of 27,000, and about 27,500 with three, so ``ROWS`` is 3. An
8x8 P operand tile then takes three MATMULs, with first P rows 0, 3 and 6; the
third one's last output row is zero.

Row strips read bank b at word ``base + i``. Column strip j reads bank b at
word ``base + ((b - j) mod 4)``. Software lays out the matrices so that the
strips above give the product it wants. For example in op 0, W is stored as
8x8 operand tiles with output rows down the tile and k across it, A with k
down and output columns across.

Commands
--------

A command word (``cmd_data``) is accepted in one cycle. Bits that a command
does not name must be zero; they are ignored.

.. list-table:: Common fields
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - opcode: 0 FILL, 1 MATMUL, 2 and 3 reserved
   * - 9:2
     - tag, returned in the completion
   * - 13:10
     - tile mask, bit t selects ``u_tile`` t

.. list-table:: FILL fields
   :header-rows: 1

   * - bits
     - field
   * - 14
     - mode: 0 broadcast, 1 scatter
   * - 16:15
     - buffer: 0 W, 1 A, 2 G
   * - 24:17
     - base word
   * - 32:25
     - beats minus one (1 to 256 ingress beats)

A FILL takes the next ``beats`` ingress beats. Ingress beats are taken only by
FILLs, in command order, and ``s_axis_tready`` stays low while no FILL waits
for data.

- Broadcast: beat n writes its first strip to word ``base + 2n`` and its second
  to ``base + 2n + 1`` (modulo 256) of every tile in the mask.
- Scatter: with m tiles in the mask, beat n goes to the (n mod m)-th of them in
  ascending tile order, which writes its strips to words
  ``base + 2 * (n div m)`` and the next.

.. list-table:: MATMUL fields
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - op: 0, 1 or 2
   * - 23:16
     - P address (base word of the first P operand tile)
   * - 31:24
     - Q address
   * - 34:32
     - first P row p: output row r takes P row (or column) p + r of the
       operand tile
   * - 42:35
     - K, strips (1 to 128)
   * - 43
     - split-K
   * - 44
     - requantize
   * - 50:45
     - channel base
   * - 51
     - wait

Every tile in the mask runs the MATMUL on its own buffers, with the same
addresses, and sends its output to its own result buffer (``m_axis_tid`` = tile
index). With split-K the mask must be 4'b1111: the four outputs are added
element by element (INT32, wrapping) and the sum goes to result buffer 0.

Accepted commands pass through two command input registers in order. From
there a FILL enters the FILL queue, which holds four FILLs until they complete,
and a MATMUL enters the MATMUL queue, which holds four MATMULs until they issue
to the tiles. A command that finds its queue full waits at the head of the
input registers and holds every command behind it. A FILL can wait there
without bound while ingress beats are withheld.

With the wait bit set, a MATMUL starts reading in a tile only after every fill
strip of every FILL accepted before it, to that tile, has been written. FILLs
to other tiles do not delay it. A MATMUL without the wait bit is not held for
FILLs. MATMULs issue in command order, though, so it can still wait behind an
earlier MATMUL that is held. Without the wait bit, a MATMUL that reads words
that an earlier or later FILL writes may read old or new data in any word: the
order is free.

A command is malformed if its opcode is 2 or 3, its mask is zero, a FILL names
buffer 3, a MATMUL names op 3, K of 0 or above 128, or a P or Q address that
is not a multiple of 4, or a split-K MATMUL has a mask other than 4'b1111. A
malformed command is not executed and takes no ingress beat. It completes with
the malformed flag as soon as it reaches the head of the command input
registers, so a command ahead of it that waits for room in its queue delays
it.

Completion
----------

Every command accepted on ``cmd_*``, malformed ones too, returns exactly one
completion word on ``cmd_rsp_*``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag
   * - 9:8
     - opcode as received
   * - 10
     - malformed: the command was not executed
   * - 11
     - framing: a FILL saw ``s_axis_tlast`` out of place
   * - 15:12
     - zero

A FILL completes when every strip has been handed to every target tile. A
MATMUL completes when every output that it makes has been written into its
result buffer. MATMULs complete in the order in which they were accepted, and
FILLs complete in their own order. The order between a FILL and a MATMUL
completion is free, and a malformed command's completion may come before
those of commands accepted earlier. A command is in flight from the cycle in
which it is accepted through the cycle in which its completion word is
transferred. At most 16 commands are in flight, and ``cmd_ready`` is low in
every cycle in which 16 are, so a stalled ``cmd_rsp_ready`` stops command
acceptance and loses nothing.

A FILL counts its beats. ``s_axis_tlast`` must be high on its last beat and
low on the others; if not, the beats are still written as counted and the
framing flag is set in its completion.

Results and egress
------------------

A tile output is ``ROWS`` x 8 INT32 values (24). Without requantization it is
sent as ``ROWS`` beats (3), beat r carrying ``acc[r][c]`` in bits
``32c+31:32c``, with ``m_axis_tlast`` on the last.

With requantization each value ``v`` is shifted right by the shift ``s`` of its
channel, ``s = SHIFT[(channel base + r) mod 64]``, rounded to nearest with
ties away from zero, and saturated to INT8:

- ``s = 0``: ``q = v``.
- ``s > 0``: ``q = (v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s``, computed without
  overflow, as in 33 bits.
- The result is clamped to -128 to 127.

A requantized output is one beat, byte ``8r + c`` carrying ``q[r][c]`` and the
bytes from ``8 * ROWS`` up zero, with
``m_axis_tlast`` set. The shift used is the table's content in the cycle in
which the value is requantized: an APB write to an entry while a MATMUL that
uses it is draining may reach part of that output. Software must not change
entries in use.

Each result buffer is a FIFO of 256 words of 128 bits and holds the outputs of
its lane in command order. A beat is two consecutive words of one buffer. A
buffer offers its next beat once both words are stored and the first has been
read out, except in a cycle in which it writes. The egress takes the buffers in
turn, beat by beat: after a beat from buffer b it takes the first of buffers
b + 1, b + 2, b + 3 and b (modulo 4) that offers a beat. Beats of one
``m_axis_tid`` come in command order, and ``m_axis_tlast`` marks the last beat
of each output tile within its ``m_axis_tid``. Beats of different
``m_axis_tid`` values interleave in the order that this rule gives. A buffer
is single ported, so one buffer alone gives at most one beat every two
cycles.

Hold
----

While the egress has a beat that it cannot send (``m_axis_tvalid`` high and
``m_axis_tready`` low), the top tells every tile to hold, and a result buffer
that holds more than 15 output tiles holds its own tile. The second rule acts
only when the egress falls behind the drains with ``m_axis_tready`` high, as
when tiles 0 and 2 run an odd number of cycles apart from tiles 1 and 3 on
short commands. Each write to the shift table also holds each tile whose lane
is draining, or about to drain, requantized outputs, for up to 8 cycles (11
at a split-K row, for a tile that ran up to three cycles ahead), and where
split-K rows drain across the write, the tiles of lanes 1 to 3 once more, for
up to 5 cycles, as their lanes start a requantized output of their own. A
split-K beat leaves only with the beats of all four lanes. A tile that
reaches a split-K output up to three cycles ahead of the last one waits there
without a hold, and a tile further ahead, as after a write that held the
tiles for different times, is held until it is within a cycle of the last
one. A held tile issues no new strip
read; strips already read finish into the accumulators, and results already
made drain as far as the result path takes them. Hold onset and release each
take at most 8 cycles from the egress cycle that starts or ends the stall to
the first cycle in which the tiles' read issue has stopped or may resume.

In revision A0 a tile writes fill strips only in odd cycles. While its
``drain_ready`` is high, a tile writes a strip every other cycle in both
revisions, so a broadcast FILL takes one beat in four cycles on average, and a
scatter to m tiles m beats in four cycles.

A MATMUL's completion can wait for the egress to take the beats of other
MATMULs, because a stalled egress holds every tile and MATMULs complete in
order. For example, a MATMUL on tile 0 with K = 128 followed by one on tile 1
with K = 1 never completes if the receiver holds the second one's beats until
its completion word arrives. ``m_axis_tready`` must therefore never wait for a
completion.

A stall window is a run of cycles in which ``m_axis_tvalid`` is high and
``m_axis_tready`` low. In both revisions, a window whose first cycle is s and
whose last cycle is e holds every tile from cycle s + 3 to cycle e + 3, so
onset and release take three cycles each.

In revision A1 a held tile also writes a pending fill strip in even cycles.
While the SoC offers the beats of a broadcast FILL with no gap, the ingress
takes a beat in every second cycle from s + 16 to e, which is one strip per
cycle per tile. A0 takes one beat in four cycles there, on average. The rate is
measured over the cycles s + 16 to e of each stall window, as strips accepted
per cycle per tile. Over an odd number of cycles the count can fall one strip
short of the rate, so a measured window spans an even number of cycles.

Throughput
----------

Each tile performs ``8 * ROWS`` multiply-accumulates per cycle while it reads
(24). With back-to-back MATMULs of K = 128 on all four tiles the engine
sustains ``32 * ROWS`` MACs per cycle (96), with no idle cycle between
commands while the shift table is not written. Split-K MATMULs whose tiles
start out of step, as behind a MATMUL on some of the tiles, complete 256
cycles apart from the second one on. Each write can cost the stream up to 10
cycles, and 7 more where split-K rows drain across it. A MATMUL
accepted while its tiles are idle has its first strip at the array edge within
8 cycles, and a tile output leaves the tile within 24 cycles of its last k
step. With ``m_axis_tready`` high, a MATMUL accepted while the engine is idle
presents its completion word within 2K + 29 cycles of its acceptance, and
within 8 cycles of its tiles' last drain beat.

APB registers
-------------

All registers are core registers: each access crosses into the ``clk`` domain
and back, so ``apb_pready`` is low for a number of ``pclk`` cycles. Accesses
are 32 bits wide.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - STATUS
     - RO
     - 0
     - bit 0 busy (a command accepted before the sampled cycle is in
       flight in it), bit 1 malformed seen, bit 2 framing seen (both sticky)
   * - 0x004
     - CONTROL
     - WO, reads 0
     - 0
     - bit 0: writing 1 clears STATUS bits 1 and 2
   * - 0x100 + 4i
     - SHIFT[i], i 0 to 63
     - RW
     - 0
     - bits 4:0: requantization shift of channel i; other bits read 0

An access to any other address completes at once with ``apb_pslverr`` high,
writes nothing and reads 0. A STATUS read returns the state of one ``clk``
cycle between the start and the end of the access. A write to STATUS has no
effect and no error.
On a read that ends with ``apb_pslverr`` because of a core reset,
``apb_prdata`` carries no data.

Resets
------

``rst_n`` alone (``presetn`` high). ``rst_n`` must stay low across at least
one rising edge of ``clk``. A shorter pulse can leave a drain beat from before
the reset in a result lane, where the next MATMUL takes it as its own.

- All core state returns to reset: command, fill and response queues, every
  tile's state, the result buffers (emptied), STATUS and the shift table.
  Commands in flight are dropped without completion. Operand and result SRAM
  contents are kept but must be taken as unknown.
- From the cycle in which ``rst_n`` falls, ``cmd_ready``, ``s_axis_tready``,
  ``cmd_rsp_valid`` and ``m_axis_tvalid`` are low, until the reset has ended.
  ``cmd_ready`` rises within 4 ``clk`` cycles after ``rst_n`` rises. The first
  transfer after release may come in the first cycle in which ready is seen
  high.
- An APB access to a core register that is waiting for, or starts during, the
  core reset completes with ``apb_pslverr`` high, unless the core had already
  answered it. Such an access may complete normally up to 4 ``pclk`` cycles
  after ``rst_n`` falls, because an answer that the ``pclk`` synchronizer
  catches at the first ``clk`` edge of the reset ends the access three ``pclk``
  cycles later. A write that ends with ``apb_pslverr`` may or may not have
  taken effect before the reset, which clears it anyway.
- An access that starts within 4 ``pclk`` cycles after ``rst_n`` rises, or
  within 5 ``pclk`` cycles and 5 ``clk`` cycles after it falls, whichever ends
  later, may also end with ``apb_pslverr``, and is then not performed. The
  APB side learns of the reset from a notice that the core raises at the first
  ``clk`` edge of the reset. The notice falls only after it has passed the
  ``pclk`` synchronizer and the echo register and the echo has come back
  through the ``clk`` synchronizer. Its fall must then pass the ``pclk``
  synchronizer and the echo register again, so even a reset shorter than a
  ``clk`` cycle lasts that long on the APB side. The figures in these bullets
  hold with ``clk`` at least three times as fast as ``pclk``.

These outcomes are the same in revision A1, also for a reset that arrives
during a hold with fill strips in flight.

``presetn`` alone (``rst_n`` high):

- The APB side returns to idle and drops any access in progress, with
  ``apb_pready`` low from the cycle in which ``presetn`` falls.
- A write to a core register is performed if ``presetn`` was high at the
  ``pclk`` edge that passed it to the core side. That is the edge that ends the
  setup cycle, or a later one if the crossing was still busy with an earlier
  access. The request register clears only at a ``pclk`` edge, so the core
  performs the write within 6 ``clk`` cycles of the passing edge even if
  ``presetn`` falls in between. The APB side sees the access complete only if
  ``presetn`` is still high at the edge that samples ``apb_pready`` high, so
  after a reset that cut a write short the register must be read back to learn
  whether it was written. The core side never performs a write twice, and never
  performs one that was not requested.
- Core registers, commands and data in flight are unaffected.
- The first access after release completes normally once the crossing is
  idle.

``pclk`` may stop while ``presetn`` is held low, also from power-up. The core
runs normally meanwhile, and after a core reset the shift table holds 0 until
``presetn`` has been released. After a core reset that came while ``presetn``
was low, an access that starts within 6 ``pclk`` cycles and 4 ``clk`` cycles
after ``presetn`` rises may end with ``apb_pslverr``, because the APB side
echoes the core's reset notice only once it has left its own reset.

Tile ports
----------

``tsa_tile`` has every pin on its spine edge. Every input is captured by a flop
and every output leaves a flop. ``rst_n`` is synchronous here, and the top
registers it before it reaches the tile. The tile registers it once more, so
``rst_n`` must stay low for at least two cycles, and the valid and ready
outputs take their reset values only from the third. ``drain_valid`` may be
high in the first two of them.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four chains
   * - ``seq_valid``, ``seq_ready``
     - in, out
     - 1
     - command handshake
   * - ``seq_op``
     - in
     - 2
     - product, as MATMUL op
   * - ``seq_p_addr``, ``seq_q_addr``
     - in
     - 8
     - base words of P and Q
   * - ``seq_p_row``
     - in
     - 3
     - first P row
   * - ``seq_k_strips``
     - in
     - 8
     - K, 1 to 128
   * - ``seq_wait``
     - in
     - 1
     - wait for fill strips accepted earlier or in the same cycle
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill handshake
   * - ``fill_buffer``
     - in
     - 2
     - 0 W, 1 A, 2 G
   * - ``fill_addr``
     - in
     - 8
     - word address of the strip
   * - ``fill_data``
     - in
     - 128
     - row strip
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1
     - drain handshake; ``drain_ready`` low also holds the array
   * - ``drain_data``
     - out
     - 64
     - two INT32 values, the first in bits 31:0
   * - ``drain_last``
     - out
     - 1
     - last of the ``4 * ROWS`` beats (12) of an output

The tile handshakes are registered at the receiving end, so ready is a
watermark and not a per-cycle acknowledgement. Every cycle in which valid is
high is a transfer, and the receiver must take it.

- Top to tile (``seq_*``, ``fill_*``): the top reads ready at its pin, and its
  valid leaves a flop, so a beat may arrive in cycle n + 1 when ready was high
  in cycle n. Counting its input flops as slots, the tile keeps ``seq_ready``
  high only while all three command slots are free, and ``fill_ready`` high
  only while at most two of its four fill slots are used. The tile writes a
  queued strip in every odd cycle, so the three strips that can follow a high
  ``fill_ready`` always find a slot.
- Tile to top (``drain_*``): the tile registers ``drain_ready`` before using
  it, so a beat may arrive in cycle n + 2 when ready was high in cycle n. The
  top keeps ``drain_ready`` high only while at least four of the seven slots
  of the lane queue are free at the end of the cycle, that is while at most
  three beats stay in it after this cycle's pop.

The tile holds three commands waiting besides the one that it executes, and
four fill strips, each count with its input flop.

``drain_ready`` low in cycle n holds the array in cycle n + 1, in both
revisions. In revision A1 the tile writes a pending fill strip in every such
cycle, and in the odd cycles as in A0. ``fill_ready`` keeps the same watermark
in both revisions. With the array held and a strip launched in every cycle in
which ``fill_ready`` is seen high, ``fill_ready`` stays high once the strips
queued before the hold have been written, and the tile takes one strip per
cycle. In either revision the queue never holds more than three strips.

Drain beat m (0 to ``4 * ROWS - 1``) of an output carries ``acc[m div 4][2(m mod 4)]`` in
bits 31:0 and ``acc[m div 4][2(m mod 4) + 1]`` in bits 63:32, and
``drain_last`` is high on the last beat.

Scan
----

In scan shift (``scan_en`` = 1, ``test_mode`` = 1) every flop but the reset
synchronizers and the unused spare flops shifts from ``scan_in`` to
``scan_out`` of its chain, one bit per clock. ASAP7 scan flops have only an
inverted output, so a chain may invert the data: ``scan_out`` gives the bit
that entered ``scan_in`` N clocks earlier, inverted if the chain holds an
odd number of inverting stages. The chain lengths and inversions are listed
by the scan insertion step.
