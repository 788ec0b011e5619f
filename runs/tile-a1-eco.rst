Run tile-a1-eco: revision A1 as an ECO on the routed A0 tile
============================================================

``make -o build/tsa_tile/6_final.odb -o build/tsa_tile/6_final.gds tile-a1
A1_THREADS=3``, then ``make tile-a1-signoff A1_THREADS=3``, on the A0 tile
database of the current flow (+34.2 ps setup at SS and +9.9 ps hold at FF,
as in the second pass of run ``tile-route``). The A1 synthesis of the
patched copy (``make a1-src a1-synth``) gave 25,691 cells and is used only to
check the register names.

The change
----------

Revision A1 changes one assignment, ``fill_slot = phase_odd | array_hold``.
Both registers have only an inverted output, so the stage
(``flow/tile/a1_eco.tcl``) builds the OR as an AND of the two QN nets on the
net that carried the grant, as the specification describes under Revision
A1.

.. list-table::
   :header-rows: 1

   * - step
     - object
   * - rename
     - ``u_sequencer.fill_slot_reg`` to ``u_sequencer.phase_odd_reg``, the
       name that A1 synthesis gives it (every other register, clock gate and
       SRAM name matches the A1 netlist)
   * - new net
     - ``u_sequencer.phase_even``, the renamed register's own QN, with the
       phase toggle (``_48099_/A``) and the next scan input
       (``edge_shift_reg/SI``) moved onto it
   * - new cell
     - ``u_sequencer.fill_slot_gate`` (AND2x2, LVT), A from ``phase_even``,
       B from ``array_hold_reg/QN`` (net ``_00421_``), Y on the old grant
       net ``_00420_``
   * - placement
     - the gate at the mean of the pins that it joins, 9 fillers cleared in
       its row, every other cell locked while it was legalised (no
       displacement)

Against A0 the stage added one cell and moved or resized none. Sign-off's
``frozen`` check counts the renamed register as removed and added again
(cells added 2, removed 1, moved 0, resized 0, nets rerouted 3), so the goal
``eco_cells_added_moved`` is 2 against the limit of 400. Six fillers took
the place of the nine that were cleared.

Route
-----

The three nets whose pins changed are routed in a session of their own, in
which every other net is held as special wiring (``route_changed_nets`` of
the top's ECO). The wires are then laid into the database. In its first
form the stage took 5 minutes, and the router reported no marker, but a
fresh check of the routed nets with the held nets as ordinary wires found
one::

    violation type: Corner Spacing
        srcs: net:_00421_ net:clknet_leaf_80_u_drain.shadow_clock
        bbox = (52.6140, 8.9690) - (52.6320, 8.9710) on Layer M3

As on the top, the router does not check corner spacing against special
wiring, so it cannot see this marker while it routes.

We then tried the stock incremental route on the whole tile:
``global_route -start_incremental``, the patch, ``odb::dbWire_destroy`` on
the three nets, ``global_route -end_incremental`` and ``detailed_route``
with every other wire in place. It is not incremental on a routed block. Pin
access alone took 7 minutes, and the first two passes swept the whole tile
(22 and 21 minutes on 3 threads, 94 and then 85 markers). The third pass
stopped on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_drain.shadow\[353\]_reg/SE does not have access point

That was 53 minutes in, with no database written. Destroying that net's
wires as well would have meant another sweep of the whole tile, so we
returned to the held route.

The stage now runs the check after each session, in a session of its own
(``flow/tile/a1_check.tcl``). Each marker that names a routed net becomes a
routing blockage on its layer, one pitch larger all round, for the next
session. Every blockage is removed before the check, and at most three
sessions are run. Here the second session routed ``_00421_`` clear of the
clock leaf, and its check found no marker::

    A1 ECO: session 1, 1 markers on the routed nets
    A1 ECO: session 2, 0 markers on the routed nets
    nets whose routing differs: 2, of them not rerouted by the ECO: 0

The two route sessions with their checks took 460 s, and the whole stage
648 s. Only the three ECO
nets have new wires. Every other net of the tile, the clock tree included,
has exactly its A0 wiring in the DEF.

.. list-table::
   :header-rows: 1

   * - route
     - time (3 threads)
     - nets rerouted
     - result
   * - held nets, one session
     - 5 min
     - 3
     - 1 M3 corner-spacing marker
   * - stock incremental, whole tile
     - 53 min, stopped
     - whole tile swept
     - DRT-1231 on an untouched net
   * - held nets, marker blocked, two sessions
     - 7.7 min
     - 3
     - clean

Timing
------

Figures from ``reports/6_final_before.txt`` (the A0 database, read in the
same session) and ``reports/6_final.txt`` (extracted after the ECO), in the
flow mode with both corners loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - setup at SS
     - +34.2 ps
     - +34.2 ps
   * - hold at SS
     - +31.3 ps
     - +31.3 ps
   * - setup at FF
     - +386.3 ps
     - +386.3 ps
   * - hold at FF
     - +9.9 ps
     - +9.9 ps
   * - worst setup through the new gate, SS
     -
     - +256.1 ps (``array_hold_reg`` to ``u_sequencer.buffer_column[0]_reg``)
   * - worst hold through the new gate, FF
     -
     - +67.1 ps (``u_sequencer.phase_odd_reg`` to
       ``u_fill_queue.queue_count[0]_reg``)
   * - clock skew at the flops, SS
     - 37.0 ps
     - 37.0 ps

The gate adds 61.4 ps at SS on the grant path, which the slack of that path
covers. No slew, capacitance or fanout limit is broken.

Sign-off
--------

The first whole run (33 minutes on 3 threads) passed every check but
``record``, for which ``runs/signoff.csv`` had no ``tsa_tile_a1`` row. The
whole run with ``A1_SIGNOFF_ARGS=--record`` then wrote the row and ended::

    SIGNOFF PASS tsa_tile_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

A run of ``size``, ``placement`` and ``record`` after it compared those
figures with the new row and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +34.2 / +286.7 / +386.6 ps
   * - hold slack, func, FF / TT / SS
     - +9.9 / +18.3 / +31.3 ps
   * - clock latency (SS), skew, port skew
     - 230 ps, 34.2 ps, 17.6 ps
   * - ``frozen`` (ports, pins, pin order, outline, clock tree)
     - 6 of 6, no change but the listed rename
   * - router markers, opens, shorts
     - 0, 0 of 28,519 nets, 0
   * - DRC, LVS
     - 0 judged markers (9,674 in the 14 rules that stock blocks break too),
       clean
   * - power on the workload (TT), static IR drop
     - 65.5 mW, 0.51% (3.6 mV)
   * - bench held-fill rate
     - 1.0 strip per cycle (goal at least 1.0)
   * - mutants, coverage
     - 90% with survivors 3, 18 and 23; 100% lines and branches

Not applicable: ``lock`` (the copy has no lock beside it, so the rule
compares it from the main tree, where 1 of 1 passed), ``antenna`` (the kit
has no rules), ``rebuilt``, ``levels`` and ``faults``. As at A0, DRC ran on 36 of
the die's 169 windows, the SRAM is an empty black box in DRC and LVS, and
SRAM timing and power are estimates, since its views are typical only.

Not run here: the top with the A1 tile, flat timing, and the scan shift
simulation on the A1 netlist.

Rebuilt with the shared route step
----------------------------------

The selective route and its fresh-session check moved into
``route_and_check`` of ``flow/top/eco_nets.tcl``, shared with the top's ECO
stage, and the check script became ``flow/top/eco_check.tcl``. The stage
was run again with it (``make tile-a1``, flow at commit 122d268): route 1
left one M3 corner-spacing marker against ``clknet_leaf_80_u_drain.shadow_clock``,
route 2 left none, as before. The DEF and the netlist came out byte for
byte as before; only the GDS differs, in its header. The whole sign-off was
run again from the copy's root, where make now links the layouts
(``make tile-a1-signoff A1_SIGNOFF_ARGS=--record``), so that the run lists
the A1 GDS among its inputs for the top's levels check.
