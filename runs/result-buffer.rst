Run result-buffer: the result buffer watermark acts, and is set to 15 output tiles
===================================================================================

Release 1.2 held that the result buffer watermark (30 output tiles) never
acts, from the bench probe's peak of two output tiles inside the RTL, and
listed the watermark, its term in ``drain_ready`` and the 32-entry
output-kind FIFO as logic without a function. Before removing them, we worked
the worst cases through the RTL of the result path and the tile drain.

Cause
-----

A result buffer is single ported and a write takes the port ahead of a read,
and an egress beat needs two reads. A lane that drains a plain output writes
every second cycle and can request a grant only in the other cycles. If
tiles 0 and 2 run an odd number of cycles apart from tiles 1 and 3, the four
lanes write in the same cycles (lanes 0 and 2 pass one register more), so the
egress finds a request only in every second cycle and grants one beat in two
cycles against one beat per cycle written. ``m_axis_tready`` stays high, so no
stall holds the tiles.

A directed testbench (outside the sign-off bench, whose runs and cases stay
those of 1.2, and not committed) drove ``tsa_top`` with a MATMUL of K = 3 to
tiles 1 and 3, then MATMULs of K = 1 to tiles 0 and 2 and to tiles 1 and 3 in
turn for 20,000 cycles, every completion taken and ``m_axis_tready`` always
high. Tile 0 drained 16,392 beats in 20,037 cycles (82%). Peaks of the
buffers' word counts (``stored_words``) and output tiles (``tile_count``):

.. list-table::
   :header-rows: 1

   * - RTL
     - peak words, lanes 0 to 3
     - peak output tiles
     - cycles held by the watermark
     - egress beats
   * - 1.2, watermark 30
     - 177, 176, 5, 7
     - 31, 31, 2, 2
     - 5, 3, 0, 0
     - 16,398
   * - 1.2 without the watermark
     - lane 0 past 187 in 4,000 cycles
     - 32
     - the kind FIFO overflowed after about 4,090 cycles (its assertion)
     -
   * - 1.3, watermark 15
     - 87, 86, 5, 7
     - 16, 16, 2, 2
     - 5, 3, 0, 0
     - 16,398

So the watermark acts under legal traffic, and no bound below 256 words
holds without it. A testbench of the result path alone without the
watermark, with the tile drains' RTL copying a result every 13 cycles and
tiles 1 and 3 one or three cycles behind tiles 0 and 2, or every 15 cycles
and one cycle behind, passed 64 words in a buffer within 900 cycles (every 15
cycles and three behind, 44 words). With the tiles in step or two cycles
apart the peak stayed at 3 words. On the 1.3 RTL, random command mixes
(masks, split-K, requantize, K of 1 and 2) with ``m_axis_tready`` high, at
random in runs of 1 to 8 cycles, or high nine cycles in ten peaked at 40
words and 8 output tiles across 150 runs of 8,000 cycles, with no assertion
failed.

An attempt to prove a bound without the watermark (Yosys and abc pdr on the
result path with four tile drains that may copy whenever the shadow is
empty) was stopped undecided after 20 minutes. That environment lets every
tile copy a result every 13 cycles, which the simulation above shows to
overflow the buffers, so it could not have proven a bound.

Fix
---

The watermark stays, at 15 output tiles, and the output-kind FIFO has 16
entries (``TILE_DEPTH``, the next power of two above ``TILE_LIMIT``). The
specification (Result buffer bound) derives both: at most ten beats reach a
lane's packing slots after ``room`` falls, so at most one more output tile
starts, and a lane released with 15 output tiles keeps the egress busy until
its next beat arrives. Two assertions in ``tsa_result_fifo`` hold a buffer
to 16 output tiles and 96 words in every bench run. ``make bench-probe
--bad`` lowers the tile assertion to one output tile and sees it fire in the
``queues`` run, and still sees a watermark of one tile hold a lane. The edit
that ``tests/cases/probe_bad/watermark_one_tile.sed`` makes names the old
value of 30, so the probe script now makes its edits itself and that file is
no longer read.

Figures
-------

Flat synthesis (``make top-synth`` against the tile views of the main build),
and cells by unit (``make top-modules``):

.. list-table::
   :header-rows: 1

   * - RTL
     - flat cells
     - flops
     - result path and FIFOs, modules apart
     - total, modules apart
   * - 1.2 (commit 7016be2)
     - 29,923
     - 6,511
     - 4,628
     - 30,606
   * - watermark 15, kind FIFO 16
     - 29,337
     - 6,435
     - 4,140
     - 30,130

::

    netlist            build/tsa_top/1_synth.v
    standard cells     29337
    macros             8
    flops              6435

The other units synthesize as in 1.1. The 76 flops are 16 kind FIFO entries
and three counter and pointer bits fewer in each lane.

Function, ``make ci-top-function`` and ``make ci-a1-top-function`` on commit
53d1781 (three threads, this worktree's build folder; the same figures came
from the same RTL before its assertions were labelled, at four threads): the bench passes every run at both
revisions (16 of 16 items), with 96 MACs per cycle, scatter fill 1.0 beat per
cycle, and held fill 0.5 strip per cycle in A0 and 1.0 in A1, as in 1.2.
Coverage is 100% of lines and 99.7% of branches, and mutants 29 of 30 and 20
of 20 in control logic at both revisions, the survivor being the tile fill
queue's entry 2 as before. The lock check had nothing to compare in the
worktree (no lock beside it) and is not counted.

``make bench-probe``: every run passes with a peak of one or two output
tiles and no cycle held by the watermark, and the pair check finds 8 pairs
with the target's ``fill_ready`` low and 24 with it high, as in 1.2. Its
``--bad`` step rejects all three spoiled inputs::

    bench probe bad, watermark of one tile: FAIL queues: the watermark held a lane in 3583 cycles, peak 2 output tiles
    bench probe bad, bound of one tile: FAIL queues: the buffer bound assertion fired
    bench probe bad, pairs in fills: FAIL pairs: 0 with the target's fill_ready low, 0 with it high, in build/bench_probe/good/fills.log
    bench probe bad: PASS (all three spoiled inputs rejected)

The sign-off bench itself (``signoff run signoff/tsa_top.toml --only
design,bench``) on a copy with ``tile_bound`` lowered to one output tile
failed 10 of its 12 runs on that assertion, for example::

    fail run/test=stall: %Error: tsa_result_fifo.sv:190: Assertion failed in tsa_tb.dut.u_result_path.g_buffer[3].u_fifo.tile_bound: 'assert' failed.

Probe run ``watermark``
-----------------------

The directed testbench above was not committed, so we added the case
``tests/cases/watermark``, written by ``model/gen_cases.py`` like the
others, and made it a run of the bench probe of its own. It is not in the
sign-off bench's list. Regenerating every case left the other folders byte
for byte as they were. The command stream is:

- phase 0: words 0 to 63 of W and A filled on every tile;
- phase 1, ``m_axis_tready`` high: a MATMUL of K = 24 to tiles 1 and 3, then
  420 MATMULs of K = 1 to tiles 0 and 2 and to tiles 1 and 3 in turn;
- phase 2, ``m_axis_tready`` low in one cycle in ten at random: the same
  with 240 MATMULs of K = 1.

Every 37th short MATMUL is requantized, so that an output-kind FIFO that
overflows gives a wrong ``m_axis_tlast`` at the ports. The run has 664
commands and 3,904 egress beats, near the bench's table of 4,096.

An opening of K = 3, as in the directed run, left every lane at two or
three output tiles in this bench. It did the same on the RTL of commit
53d1781, where the directed run was made (peaks of 3 to 4 output tiles), so
the bench starts the tiles differently from that testbench, and we did not
find how. Every opening K from 17 to 32 gives the same figures, and K = 24
is used. Shorter openings from 5 to 16 vary, and only K = 12 and 14 take a
lane to 16 output tiles (K = 16 leaves the lanes at 8 or 9).

``make bench-probe`` (``PROBE_JOBS=3``) passes the run with the bench's own
port checks and reports::

    bench probe: PASS watermark: 5998 cycles, lanes 0 to 3 peak 16/16/16/16 output tiles and 88/87/85/87 words, held 8/7/4/3 cycles, 972/980/972/980 egress beats

.. list-table::
   :header-rows: 1

   * - lane
     - peak output tiles
     - peak words
     - cycles held by the watermark
     - egress beats
   * - 0
     - 16
     - 88
     - 8
     - 972
   * - 1
     - 16
     - 87
     - 7
     - 980
   * - 2
     - 16
     - 85
     - 4
     - 972
   * - 3
     - 16
     - 87
     - 3
     - 980

Phase 1 took 3,259 cycles and phase 2 2,032. The bench's own count of
outputs accepted and not sent peaked at 21, 21, 20 and 22, below its 30.
A build of the probe with a trace of ``tile_count`` every 100 cycles (not
committed) showed all four lanes between 13 and 16 output tiles from about
cycle 2,600 to 3,300 of the run, after which they drained. We take it that
a hold moves the held tile against the others, so that the lanes leave
their common write phase, which is why the holds stay short, as in the
directed run. In phase 2 no buffer passed two output tiles and nine words.

The probe now requires, besides a passing bench, that every run keeps each
buffer within 16 output tiles and 96 words, that the bench's runs never
have the watermark hold a lane, and that in ``watermark`` a lane is held at
exactly 16 output tiles. Run on saved logs, the script's check of the held
lane failed on the opening of K = 3 (peak 3 output tiles, no cycle held),
and its bound failed on the spoiled copy below built without assertions (25
output tiles, 139 words). The check of the bench's runs fails on the
watermark of one tile, as before.

Spoiled copy
------------

``tests/cases/probe_bad/watermark_thirty_tiles.sed`` sets ``TILE_LIMIT`` to
30 and ``TILE_DEPTH`` to 16, the fault of a watermark above what the
output-kind FIFO holds. ``scripts/bench_probe.sh --bad`` builds it and runs
``watermark``, which must fail::

    bench probe bad, watermark of one tile: FAIL queues: the watermark held a lane in 3679 cycles, peak 2 output tiles
    bench probe bad, bound of one tile: FAIL queues: the buffer bound assertion fired
    bench probe bad, watermark of 30 tiles over 16 kinds: FAIL watermark: tsa_small_fifo.sv:48: Assertion failed in tsa_tb.dut.u_result_path.g_buffer[2].u_fifo.u_kinds
    bench probe bad, pairs in fills: FAIL pairs: 0 with the target's fill_ready low, 0 with it high, in build/bench_probe/good/fills.log
    bench probe bad: PASS (all four spoiled inputs rejected)

The kind FIFO's overflow assertion fires at cycle 3,012 of the run. Once,
outside the script, we built the same copy with Verilator's
``--no-assert``. The bench then fails on its port check (data cut short
here)::

    3177.500 ns, cycle 3178, phase 1: egress tid 3 beat 499: got tlast 1 data 000012adfffff078..., expected tlast 0 ...
    BENCH FAIL

An earlier form of the case with plain outputs alone passed the bench on
that build, with buffers at 24 and 25 output tiles and up to 139 words,
since a FIFO of plain kinds that overflows still reads plain. The bench's
own count reached 30 there, at its limit and not above. The requantized
MATMULs are there for this reason.

``make bench-probe`` took 2 min 28 s with ``PROBE_JOBS=3`` on a shared
machine, for both steps.

Not checked
-----------

- No sign-off bench run reaches the watermark, since the bench and its cases
  are locked at 1.2. It acts in the bench probe's run ``watermark`` alone,
  on revision A0, where it holds each lane for 3 to 8 cycles.
- The case rests on the timing of this RTL. A change that puts the lanes
  back in step fails the probe (no lane held) rather than passing it.
- The bound is derived, not proven. The RTL assertions check it in the bench
  runs, which stay at two output tiles, and in the probe's run ``watermark``,
  which reaches 16. Two further attempts with abc
  pdr, on the result path with the watermark, four tile drains that may copy
  whenever the shadow is empty, at most eight MATMULs a tile not yet copied
  (the tracker's depth), and an egress that may grant any requesting buffer
  and stall in any cycle, were stopped undecided: at a watermark of 15 after
  31 minutes (frame 71), and at a watermark of 1 after 16 minutes (frame
  39). The count of output tiles is not inductive alone, since it depends on
  which beat of its output each lane queue entry holds, and no helper
  invariant was written. The harness is not committed.
- The lower limit of the watermark (the egress is not starved on a release)
  rests on the latency in the specification, not on a run that measures it.

Proof of the bound
------------------

``make bound-proofs`` (``formal/result_bound_proofs.sh``) proves the bound
with Yosys ``sat -tempinduct`` on one lane of the RTL in a free environment
(``formal/tsa_result_bound.sv``). The lane's own RTL is read as written:
``tsa_lane_queue``, ``tsa_lane_control``, ``tsa_result_fifo`` and its kind
FIFO. The buffer macro is cut out and its read data left free, since no
check reads the data, and the requantizers are left out, since they change
data alone. Clock gates become load enables (``formalff -declockgate``),
the formal model of the ICG. The rest is free in every cycle:

- The tile may send a beat whenever ``array_hold`` is low, and
  ``array_hold`` and ``drain_ready`` are registered as in the RTL, with the
  egress stall free. The script checks with grep that the six RTL lines the
  harness repeats still stand.
- Pops take any cycle with a beat and a command at the heads, the egress
  may grant the buffer and the shift table the lane in any cycle, and
  split-K commands skip the lane, which covers lane 0 as well.
- The one assumption is the lane command queue's own overflow check, which
  stands for the sequencer's tracker of eight MATMULs. The lane control's
  shift handshake check is dropped, since the free table grant does not
  keep it.

The bound alone is not inductive. Nine invariants are proven with it, among
them a loop count (queued beats, the drain register, and the beats that
``array_hold`` and ``drain_ready`` still allow, at most four), a word
account over the kind FIFO's entries (words stored, in flight, held and
still to write equal six a plain tile and two a requantized one), and the
held lane: at 16 output tiles the open tile's beat index and the beats
still to come add to at most five (six on lanes 0 and 2). So at most four
beats (five) follow the 16th tile's first, against the eight that the
specification derives. The checks are immediate assertions, because the
RTL's clocked checks read the cycle before and defeat an induction of
length 1. A count of requantized tiles by FIFO slot replaced a sum over the
occupied window, on which the solver stalled.

On this machine, one job at a time:

::

    bound-proofs lanes 1 and 3: PASS, induction length 1, in 122 s
    bound-proofs lanes 0 and 2: PASS, induction length 1, in 89 s
    bound-proofs spoiled copy: PASS, not proven: undecided after 4 steps
    bound-proofs: PASS (3 of 3)

The spoiled copy (``tests/cases/bound_proofs/watermark_thirty_tiles.sed``:
the watermark at 30 over the 16-entry kind FIFO) is rejected because the
induction does not close, not by a trace. A trace past the bound needs
about 195 cycles, and three searches were stopped undecided: a free
``sat -tempinduct-baseonly`` at step 97 after 20 minutes, abc's bmc3 at
step 115 after 15, and a search with the tile always sending and the
egress never granting at step 137 after 15. That the copy does overflow is
shown by the bench probe's run ``watermark``. The proof is not in CI, since
its four minutes would take the main lane past the aim of 20 minutes.
