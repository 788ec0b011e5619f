Run tile-pin-uncertainty: setup uncertainty at the tiles' clock pins, and core resets that find pipeline state
==============================================================================================================

Two faults in one run record: the top's SDC gave the tiles' clock pins a
hold uncertainty and no setup uncertainty, and two one-line faults in the
reset of the read pipeline and of the egress spare entries passed every CI
test.

Setup uncertainty at the tiles' clock pins
------------------------------------------

``constraints/tsa_top.sdc`` gave ``[get_pins u_tile*/clk]`` 23 ps of hold
uncertainty with ``-hold`` alone. OpenSTA then takes the pin's uncertainty
for both checks at the pin, so setup checks at the tiles' inputs carried
none instead of the specification's 30 ps. On two flops of the kit in
``sta``, a hold-only pin uncertainty on the capture flop gave 934.87 ps of
setup slack with no uncertainty line, and adding ``-setup 30`` on the same
pin gave 904.87 ps with a line of -30.00. The line came into the SDC before
release 1.0, so every top run from run ``top-views`` to run ``split-step``
and releases 1.0 to 1.5 checked setup at the tiles' inputs without
uncertainty. Flat timing reads the tiles as netlists, and whether OpenSTA
applies an uncertainty set on a hierarchical pin there was not examined.

Commit c570948 gives the pins ``-setup 30`` beside ``-hold 23``. Commit
8cbda52 adds the CI step ``top-uncertainty`` (``flow/top/uncertainty.tcl``),
which reads the synthesized top against the placed tile's views and
requires the worst setup check at each tile's inputs to carry 30 ps and the
worst hold check at least 8 ps, in func and shift. On this commit it
reports 30.00 ps and 23.00 ps at all four tiles in both modes. The SDC
without the pin's setup line (``tests/cases/ci_bad/tile_pin_hold_alone.sed``,
the SDC before c570948) fails it: ``u_tile0: worst setup check carries 0.00
ps of uncertainty, not 30 ps``.

Resets that find state in the read pipeline and the spare entries
-----------------------------------------------------------------

Two copies of the RTL, each with one line of a reset branch replaced by an
empty statement, passed every CI test:

- ``rtl/tile/tsa_tile_sequencer.sv``: ``stage4_valid <= 1'b0;``
- ``rtl/top/tsa_egress.sv``: ``spare_read <= 1'b0;``

A tile reset that begins with a read in the last array stage keeps it
through the reset in the first copy, and when the stage's last-strip flag,
which no reset clears, is set at the end of the reset, a result is taken as
waiting. An egress reset that begins with the spare read pointer at entry 1
keeps it there in the second copy, while the write pointer restarts at
entry 0, so the first beat through the spare entries after the reset comes
out of order. Two monitors in ``tb/tsa_probe.sv`` count such resets. In the
bench probe's runs on commit 2a55aa7 no reset of the sign-off bench found
the first state, and the one that found the second (run ``core_reset``) was
followed by no beat through the spare entries.

The bench probe's new run ``reset_state`` (``model/gen_cases.py``) resets
the core fourteen times while commands are taken, in streams of one-strip
MATMULs with 20% egress stalls, from cycle 70 of each phase and 13 cycles
later in each phase than in the one before, and ends with a phase that runs
to completion. The check ``resets`` in ``scripts/bench_probe.sh`` requires
BENCH PASS, at least one tile reset with a last-strip read in stage 4, and
at least one egress reset with the pointer at entry 1 followed by a spare
beat, on A0 and A1.

The reset offsets were chosen in a scratch sweep, which is not committed:
252 settings (egress stalls of 20, 30 and 40%, resets while commands are
taken, while completions wait or in turn with beats, seven first offsets
and four steps) all passed on the RTL, and this one reached the pipeline
state on every tile. Earlier sweeps with 60 MATMULs a phase overran the
bench's result table, and settings whose last reset offset lay past the end
of its phase's traffic stopped at the bench's watchdog, since the reset
waits for a command, a beat and a result in flight.

.. list-table::
   :header-rows: 1

   * - copy
     - ``reset_state``
   * - the RTL (A0 and A1)
     - passes; resets with a last-strip read in stage 4: 2/1/4/1 on tiles 0
       to 3; with the pointer at entry 1 and a spare beat after them: 6 of
       15 egress resets
   * - ``stage4_valid`` kept through a reset
     - fails: the result path's lane assertion (``tsa_result_path.sv``,
       line 97) in lane 2
   * - ``spare_read`` kept through a reset
     - fails: egress tid 2 beat 15 in phase 5 carries the wrong data

Both copies are spoiled inputs of ``make bench-probe --bad``, which rejected
all fourteen. The RTL was not changed.

Layout and sign-off
-------------------

``make signoff`` ran over an empty build folder on the machine of 15 cores
and 48 GB, on the tree of commit c570948 with the later commits' bench
probe and CI changes, which no stage reads, from 12:35 UTC. The tile and the
A1 tile were built and signed off again from synthesis (SIGNOFF PASS with
``--release``, the tile's figures those of release 1.5), with the bench
probe, its spoiled inputs and CI run beside them, so the times below are
longer than a quiet machine gives. The top was built from synthesis at the
pinned 12 threads and gave SIGNOFF PASS with ``--release`` (30 passed).

Flat timing of that top then gave -2.6 ps of hold at FF, in func and in
shift, from ``s_axis_tvalid`` into ``u_command.u_ingress.beat_count[1]``
(-1.9 ps into ``address_offset[2]``), where the views gave the same path
+7.1 ps. Flat timing counts the port budgets from the register nearest the
mean clock arrival over every register of the flat netlist, and at FF that
mean lay at 282.6 ps, against 292.3 ps over the top's own registers in the
views. The step of ``make signoff`` that runs flat timing writes the
reports and does not judge them, so it passed. Commit 82644ab repairs hold
in the ECO stage with the clk inputs' minimum delays 10 ps earlier on the
SDC's own reference pin, and sets them back after the repair. The ECO stage
was run first on a copy of the build, whose flat timing gave +4.2 ps of hold
at FF in both modes, and then on the build itself, with equal DEF and
netlist. The A1 top was stopped in its sign-off and the hand-off views in
their run, and every step after the top's build was run again on the new
ECO stage (``scripts/whole_signoff.sh`` without the tile's steps).

.. list-table::
   :header-rows: 1

   * - figure
     - run ``split-step`` (66340c4)
     - this build (c570948, ECO stage of 82644ab)
   * - top's own cells after synthesis, flops
     - 27,082, 6,930
     - 27,082, 6,930
   * - placement (ideal clocks), setup SS
     - +3.5 ps
     - +6.2 ps
   * - clock tree: setup SS, hold FF
     - +11.2 ps, +9.5 ps
     - +12.5 ps, +9.4 ps
   * - global route: setup SS, hold FF, overflow, time
     - +5.1 ps, +14.0 ps, 0, 460 s
     - +5.6 ps, +14.4 ps, 0, 907 s
   * - detailed route: markers by pass, time
     - 10,516 / 1,372 / 956 / 23 / 5 / 5 / 0, 2,397 s
     - 10,149 / 1,442 / 956 / 36 / 8 / 8 / 0, 5,184 s
   * - extracted route (6_final): setup SS, hold FF
     - +13.0 ps, +5.2 ps
     - +7.2 ps, +5.7 ps
   * - ECO stage of c570948: cells added, setup SS, hold FF
     - 5 buffers for slew, 9 nets; +13.1 ps, +4.3 ps
     - 1 buffer; +7.3 ps, +4.2 ps; flat hold at FF -2.6 ps
   * - ECO stage of 82644ab: cells added, nets routed, routes
     -
     - 6 hold buffers on ``s_axis_tvalid`` and ``cmd_data`` and 1 buffer
       for slew, 15 nets, 3 routes
   * - ECO stage of 82644ab: setup SS, hold FF
     -
     - +7.3 ps, +4.1 ps
   * - flat timing: setup SS, hold FF
     - +6.9 ps, +1.7 ps
     - +7.3 ps, +4.2 ps (A1 the same)
   * - placed cells, hold buffers
     - 35,263, 5,541
     - 35,300, 5,580

The worst setup path of the ECO stage runs, as in run ``split-step``, from
``g_buffer[1].u_requant.beat_shift`` through the requantizer into the
packing slots of ``g_buffer[1]``. On the ECO stage's database of c570948
with its SPEF, in func at SS, the worst setup check at a tile input had
+399.7 ps of slack with the 30 ps of uncertainty (``g_lane[2].u_control.push``
to ``u_tile2``), and the worst hold check +92.4 ps with 23 ps. Placed cells
and hold buffers are counted in the database, without fill, taps, tiles and
SRAMs, hold buffers by the names that hold repair gives them. The picture
``runs/pictures/tsa_top_tile_pin_uncertainty.png`` is this build's 6_final
stage, which the ECO stage leaves as it was.

Sign-off
--------

``build/final_checks/summary.txt`` of the first run (``make signoff``, top
on c570948), to the point where it was stopped::

    release bars: on for tsa_tile
    release bars: on for tsa_tile_a1
    release bars: on for tsa_top
    release bars: on for tsa_top_a1
    PASS tile build (2344 s)
    PASS tile signoff (1395 s)
    PASS tile floorplan and scan (20 s)
    PASS A1 tile build (688 s)
    PASS A1 tile signoff (1501 s)
    PASS top build (7617 s)
    PASS top floorplan and scan (55 s)
    PASS clock trees (0 s)
    PASS A1 top build (336 s)
    PASS flat timing (714 s)
    PASS four-state (119 s)
    PASS scan shift (1385 s)
    PASS top signoff (2968 s)

and of the steps after the top's build, run again on the ECO stage of
82644ab::

    PASS top build (822 s)
    PASS top floorplan and scan (55 s)
    PASS clock trees (0 s)
    PASS A1 top build (328 s)
    PASS flat timing (629 s)
    PASS four-state (121 s)
    PASS scan shift (1194 s)
    PASS top signoff (2616 s)
    PASS A1 top signoff (2569 s)
    PASS views (1841 s)
    PASS A1 flat timing, scan shift and four-state (2034 s)

Verdict lines::

    SIGNOFF PASS tsa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_tile_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsa_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The tile's figures equal those of release 1.5 (setup +33.0 ps, hold
+6.3 ps, 65.62 mW). The tops of both revisions give setup +7.3 ps at SS,
hold +4.2 ps at FF, 301.77 mW on the workload at TT, 348,225 um of wire,
clock slew 23.1 ps at TT, port skew on ``clk`` 21.4 ps at SS, static drop
1.21% on VDD and 1.07% on VSS, mutants 29 of 30 (20 of 20 in control logic)
and coverage 100% of lines and 99.7% of branches. Flat timing of the A0 top
gives setup +7.3 ps at SS and hold +4.2 ps at FF in func (+751.4 ps and
+4.2 ps in shift); the A1 top gives
+7.3 ps and +4.2 ps in func and +751.4 ps and +4.2 ps in shift. The record check passed within its
tolerance against the rows of run ``split-step``; ``runs/signoff.csv`` was
not recorded again.

CI
--

``.ci/run`` ran from a fresh clone of commit 82644ab with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, beside the A1 top's flat
timing and scan shift and the hand-off views (3 to 5 threads). The clone
had no lock beside it, so the lock steps compared nothing. It ended ``14
passed, 0 failed`` in 1,096 s: tile-flow 360, top-early 185,
top-uncertainty 35; top-function 368, tile-function 190, requant-proofs 56,
tile-early 56, tile-floorplan 5, bad-cases 122; a1-top-function 469,
a1-tile-function 230, bench-probe 391. An earlier run from a fresh clone of
8cbda52, beside the top's detailed route at 12 threads, ended ``14 passed,
0 failed`` in 1,221 s, with the same bench probe time (392 s). The bench
probe's share grew by about 240 s with the run ``reset_state`` on A0 and A1
and its two spoiled copies; the split of that time was not measured.
