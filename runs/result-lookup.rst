Run result-lookup: the result lanes' shift lookups
===================================================

Six back-to-back MATMULs of K = 128 on all four tiles, with only the second
requantized, completed 256, 259, 256, 256 and 256 cycles apart on the RTL of
commit 94a890a: the second requantized output cost three cycles, and every
later MATMUL kept the delay. The four lanes share the shift table's one
lookup port, granted in turn, and a lane asked for the shift of its next row
only from the first cycle of its current row. A row is four beats, so when
four lanes start a row together the last of their four lookups is granted in
the row's last cycle, its value arrives in the next row's first cycle, and
that lane's beat waits a cycle. Its queue fills, ``drain_ready`` to its tile
falls and the tile is held for two read slots.

Fixes
-----

- A lane asks already in the last cycle of a row whose ahead shift is held
  or arriving, for the shift two rows on (commit e874efd). Four lanes that
  start a row together then have four cycles for their four lookups, and each
  is granted within three cycles of asking.
- A lane whose head command is plain asks only for the shifts ahead (commit
  53aabf9). A review of the first fix, made apart from it, found that after a
  table write such a lane spent its one grant a row on the current shift,
  which its beats do not use, and fell behind while the other lanes kept the
  port busy. A requantized command up to six rows after the write then
  waited up to four cycles at its first row (design review, row R2).

The specification (Result path) gives the rule and the waits after a table
write. The table's read and the grant stay out of the requantizers: a beat
still takes its shift from the lane's shift register.

Results
-------

``make bench-probe`` gains the run ``requant_stream`` (case folder of the same
name, written by ``model/gen_cases.py``), which checks that consecutive
MATMUL completions come exactly 256 cycles apart in three phases, and a
spoiled copy (``ahead_shift_dropped_at_row_end``) that the check must reject.

.. list-table::
   :header-rows: 1

   * - figure
     - 94a890a
     - 53aabf9
   * - ``requant_stream`` phase 1, all tiles, second MATMUL requantized
     - 256/259/256/256/256, 95.78 MACs per cycle
     - 256 x 5, 96.00
   * - phase 2, plain and requantized outputs side by side (tiles 2 and 3)
     - 256/258/256/256, 95.91
     - 256 x 4, 96.00
   * - phase 3, split-K
     - 256 x 5, 96.00
     - 256 x 5, 96.00
   * - spoiled copy on the fixed RTL
     -
     - 259/260/256/256/256, rejected
   * - bench runs in which a requantized beat waited for its shift, outside
       16 cycles after a table write (a scratch monitor over the 12 sign-off
       runs and the probe's two)
     - 5 (``requant``, ``burst``, ``queues``, ``core_reset``, ``apb_reset``)
     - 0
   * - isolated MATMUL, acceptance to completion, 832 cases (scratch bench)
     - 2K + 30 at most
     - 2K + 29 at most
   * - lane control alone, cells (flops)
     - 463 (100)
     - 519 (100)
   * - top's own cells, flat synthesis (goal at most 28,000)
     - 27,946
     - 28,589

``make bound-proofs`` passes on both fixes (the prepare script now names the
lane control's assertions at their new lines).

Waits after a table write
-------------------------

The review ran the result path's RTL in a scratch bench of its own (four
modelled tile drains with the tiles' timing, random plain, requantized and
split-K commands, writes and core resets, each requantized beat's shift
compared with the table), and a bounded check of four lane controls and the
arbiter in SBY to depth 48 without writes. Neither is committed. On the
first fix alone it found the late waits above. On 53aabf9 the same seeds and
more gave:

.. list-table::
   :header-rows: 1

   * - traffic (lane and write pairs)
     - first requantized beat
     - first beat of the next row
     - last wait after the write
   * - requantized only (12,107)
     - 5 cycles
     - 3 cycles
     - 10 cycles
   * - mixed (22,802)
     - 5
     - 3
     - 10, and 18 once after split-K rows
   * - mostly split-K (5,686)
     - 5
     - 3
     - 10
   * - mixed, no split-K (11,179)
     - 5
     - 3
     - 10

No shift differed from the table's, and 400 seeds without writes (361,063
requantized beats) had no wait. Only the first requantized beat after a
write and the first beat of the following row waited, at most 8 cycles in
all per lane and write. Trains of split-K commands across a write still
delay a lane's first requantized beat after them by up to two cycles, 17 to
30 cycles after the write, because lanes 1 to 3 ask for shifts that their
beats do not use. The first fix alone gave the same there. The bounded
check passes and fails at steps 8 and 21 when the first beat may come five
cycles after its command or when the early request is removed. These are
observed bounds, and the specification says so.

The goal on the top's own cells
-------------------------------

The fixes add 56 cells to the four lane controls, and the flat synthesis grew
by 643. Three forms were synthesized: the first fix alone gave 28,375 cells,
the same fix written as a five-way index select gave 28,079 (with the lane
control alone at 546 cells, against 497 for the adder form), and both fixes
28,589. In the synthesis that keeps modules apart, the requantizers, which
did not change, moved from 3,984 to 3,688 cells between two of these runs.
ABC's mapping of this top moves by a few hundred cells with any change (runs
record ``top-cells``), and 1.3's 27,946 left 54 cells of room. We found no
change of the top's logic that saves that much without the timing that
release 1.1 gave up for it, so the goal stays open in ``signoff/pending``.

Not checked
-----------

- ``ROWS`` = 4 was not simulated or synthesized.
- The sign-off bench exercises the waits after a table write only in
  ``apb_reset`` (2 cycles on lane 0), so the bounds rest on the review's
  scratch runs. The sign-off bench is frozen for this release.
- Split-K lanes 1 to 3 still ask for their own shifts, which their beats do
  not use (lane 0's shift serves the sum).
- The bounded check leaves out table writes and split-K.
