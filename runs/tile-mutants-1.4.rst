Run tile-mutants-1.4: surviving mutants of the respun tile
==========================================================

Sign-off figure
---------------

The mutation run of sign-off on the tile RTL of release 1.4
(``signoff run signoff/tsa_tile.toml --only mutants``, commit 3c4e575) caught
27 of 30 mutants over all modules and 17 of 20 in control logic, against bars
of 26 and 14. Release 1.3 caught 20 of 20 in control. We repeated the run with
``-j 3`` and got the same draw and the same survivors in 184 s:

::

    PASS  mutants      2 of 2 items passed, 184 s
      note: survivor 11 (all): rtl/tile/tsa_tile_command_queue.sv:120: bit 1 of the value after
            'if (input_to_queue && write_pointer == 1'(entry)) begin' stuck at 0, in the logic of
            u_command_queue.entry_fills_ahead (Yosys's $mux, pin Y, bit 1 of 2)
      note: survivor 24 (all): rtl/tile/tsa_tile_fill_queue.sv:69: bit 1 of a constant inverted in
            'queue_count <= 2'd0;', in the logic of u_fill_queue.queue_count (Yosys's $mux, pin A, bit 1 of 2)
      note: survivor 25 (all): rtl/tile/tsa_tile_sequencer.sv:111: 'read_issue & last_strip' stuck at 0,
            in the logic of u_sequencer.command_taken
      note: survivor 92 (control): rtl/tile/tsa_tile_command_queue.sv:134: u_command_queue.read_pointer
            inverted as the condition of 'entry_fills_left[read_pointer]', in the logic of
            u_command_queue.head_fills_ahead
      note: survivor 95 (control): rtl/tile/tsa_tile_sequencer.sv:109: 'exec_fills_ahead == 2'd0' stuck at 1,
            in the logic of u_sequencer.first_read_ready
      note: survivor 106 (control): rtl/tile/tsa_tile_command_queue.sv:28: u_command_queue.fill_write stuck
            at 1 in 'written && count != 2'd0', in the logic of u_command_queue.entry_fills_left

In the mutated netlist, mutants 11 and 106 sit on queue entry 1, the entry
that ``write_pointer`` = 1 loads. The sign-off bench and its case folders are
those of release 1.2 and are locked, so this figure stays as it is. The tests
below run in ``make bench-probe``, outside the sign-off bench.

Cause
-----

Mutants 11, 92, 95 and 106 change only the cycle in which a waiting MATMUL
starts to read. That shows at the ports only if its first strip reads a word
whose strip is still in the tile's fill input register or queue in that
cycle. On the real RTL the new probe monitor (below) finds such a first read
in one run of the sign-off bench, ``fills``, once per tile, for a MATMUL that
found its tile idle. With mutant 95 the earlier trials of that phase run
sooner, this MATMUL then waits for the shadow registers until its strips have
been written, and the run still passes. Mutants 11, 92 and 106 act only on a
waiting MATMUL that is taken from the command queue with strips still
pending, and in none of the twelve runs is such a MATMUL held by its fill
count at all.

Mutant 24 leaves the fill queue count at two after every tile reset. The
sequencer then writes entries 0 and 1 in the first fill cycles after the
reset, and since the entries have no reset they still hold strips from before
it. In A1 ``array_hold`` resets high, so these writes start in the second
cycle of the reset and repeat in every reset cycle. No port shows this. The
interface note (Resets) has the operand SRAMs taken as unknown after a core
reset, and the stale strips are written before a new strip can reach the
tile, so later FILLs overwrite them. At power-up Verilator starts the entries
at zero, and an entry with no buffer bit writes nothing.

Mutant 25 takes the next command a cycle later. The specification (Timing
points) leaves that cycle free, so it stays a survivor and no test is owed.

New tests
---------

The case ``fill_wait`` (written by ``model/gen_cases.py``) is a run of the
probe, not of the sign-off bench. After the operands are filled, each of its
168 trials waits for all earlier completions and then sends:

- a MATMUL of K strips without the wait bit to all tiles,
- a broadcast FILL whose first beat is offered 0 to 13 cycles after it,
- a waiting MATMUL whose first strip reads the FILL's last strips, by rows
  from G (the FILL's last word) or by columns from A (the last two words of
  the operand tile).

The first phase sweeps K over 2, 3, 4 and 6 with FILLs of three beats. The
second sweeps K over 2 and 4 with FILLs of two beats, with 30% random egress
stalls so that A1 also writes waiting strips in held even cycles. The run
takes 10,421 cycles.

Two monitors in ``tb/tsa_probe.sv`` are bound into every tile.

- ``tsa_probe_wait`` counts first reads held by their fill count in a cycle in
  which they could otherwise issue, and those of them whose banks would read a
  strip still in the fill input register or queue, apart for MATMULs taken
  from the command queue. The probe requires, in ``fill_wait``, both kinds on
  every tile, so a timing change that moves the trials out of these windows
  fails the probe.
- ``tsa_probe_fill_writes`` holds the tile to the specification (End of a
  hold, and reset): a strip may still be written in the first cycle of a tile
  reset, and after it no bank is written until a strip reaches the fill pins.
  Every bank write must have its strip received since the reset, and none may
  be left at the end of a run. The probe checks this in every run.

The probe of commit 2625beb gives on the 1.4 RTL:

::

    bench probe: PASS fill_wait: tiles 0 to 3 held 40/40/40/40 first reads at a queued strip, 12/12/12/12 of them from the command queue
    bench probe: PASS strip writes: 28224 strips in 14 runs, each written after it arrived, none left
    bench probe: PASS A1 core_reset
    bench probe: PASS A1 fill_wait: tiles 0 to 3 held 37/37/37/37 first reads at a queued strip, 12/12/12/12 of them from the command queue
    bench probe: PASS A1 strip writes: 6093 strips in 2 runs, each written after it arrived, none left

The A1 runs use the A0 bench on a copy of the RTL with ``eco/a1_rtl.patch``
applied.

Survivors after the change
--------------------------

Each survivor is a one-line sed edit in ``tests/cases/probe_bad``, which the
probe's ``--bad`` step applies to a copy of the RTL and must see rejected. The
edit for mutant 11 clears bit 1 only as entry 1 is loaded. The mutant holds
the bit low on every load and count-down, which behaves the same, since a
count below two never counts up.

.. list-table::
   :header-rows: 1

   * - mutant
     - edit
     - sign-off bench
     - bench probe
   * - 11
     - ``entry_fills_bit_one``
     - survives
     - ``fill_wait`` fails, egress tid 3 beat 522
   * - 106
     - ``entry_fills_every_cycle``
     - survives
     - ``fill_wait`` fails, egress tid 3 beat 522
   * - 92
     - ``head_fills_wrong_entry``
     - survives
     - ``fill_wait`` fails, egress tid 1 beat 516
   * - 95
     - ``first_read_no_fill_wait``
     - survives
     - ``fill_wait`` fails, egress tid 1 beat 162
   * - 24
     - ``fill_queue_reset_two``
     - survives
     - ``core_reset`` fails the strip write check, 24 bank writes with no
       strip owed (two per tile after each of its three resets in traffic),
       the first in cycle 4536
   * - 25
     - none
     - survives
     - not caught, by the specification's own rule

The mutation run's own bench build, run with ``+test=fill_wait`` and
``+signoff_mutant`` set to 11, 92, 95 and 106, fails at the same four egress
beats, so the edits stand for the drawn mutants. That build has no probe
monitors, so it passes mutant 24.

Runs made once and not in CI:

- The five edits applied to the A1 copy: the four wait edits fail
  ``fill_wait`` at the same beats as in A0, and mutant 24 gives 60 writes per
  tile with no strip owed in ``core_reset``.
- Mutants 11 and 106 placed on entry 0 instead: both fail ``fill_wait`` at
  egress tid 1 beat 516.

CI time
-------

We timed ``scripts/bench_probe.sh`` and its ``--bad`` step with
``PROBE_JOBS=3`` on 3c4e575 and on 2625beb, twice each, on the shared machine
at a load of 14 to 22. The spoiled copies are now compiled at ``-O0``, which
saves about a third of their compile time, since each runs one short run.

.. list-table::
   :header-rows: 1

   * - commit
     - good runs
     - ``--bad``
     - total
   * - 3c4e575
     - 36 s, 37 s
     - 102 s, 114 s
     - 138 s, 151 s
   * - 2625beb
     - 67 s, 85 s
     - 214 s, 235 s
     - 281 s, 320 s

``make bench-probe`` took 294 s end to end. The probe adds 143 to 169 s here.
It took 129 s in the A1 lane of release 1.3 (906 s), and scaled by the same
ratio of about 2.1 it would take about 270 s, which brings the lane to about
1,050 s, inside the 20 minutes. That figure is an estimate, and the CI lane
itself was not run.

Open points
-----------

- The sign-off figure stays at 27 of 30 and 17 of 20, because the probe's runs
  do not count in it.
- Both monitors read the tile's internal state (sequencer and queue state,
  bank write enables, the tile's reset register), so they are probe monitors
  and not port checks. Mutant 24 is caught by the strip write check alone, and
  only after a core reset in traffic.
- ``fill_wait`` hits its windows through the top's cycle timing. The fill wait
  check guards this, but a change at the top may call for a new sweep.
- The spoiled copies run on A0 only in CI.
