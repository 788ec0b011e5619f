Run top-1.1: the release 1.1 top built from synthesis and signed off
====================================================================

The top of release 1.1 (RTL of commit 0f5a0e7, flow of a786247) built from
synthesis to its ECO stage with ``make top-gds`` on 12 threads, over the
tile of release 1.0, then ``signoff run signoff/tsa_top.toml --record`` and
``make top-a1 top-a1-signoff A1_TOP_SIGNOFF_ARGS=--record``, after fresh
sign-off runs of ``tsa_tile`` and ``tsa_tile_a1`` (both SIGNOFF PASS, 29
checks), since the tile's bench runs the top's RTL. This is the third
build of 1.1. The first, of the 27,794-cell form, was stopped at global
route after its clock tree stage missed timing by 227 ps (runs record
``top-cells``). The second, of commit 1d4d37b, was signed off with
SIGNOFF FAIL on ``rtl`` (below) and ``levels`` (no fresh tile run).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup, SS (ps)
     - hold, FF (ps)
   * - synthesis
     - 19
     -
     -
   * - floorplan, power grid
     - 56
     -
     -
   * - global placement, detailed placement
     - 138
     -
     -
   * - clock tree
     - 178
     - +4.9
     - +9.7
   * - global route with repairs
     - 217
     - +5.1
     - +14.1
   * - detailed route
     - 1,934
     - +19.2
     - -0.2
   * - ECO (4 slew and 3 hold buffers, 12 nets routed)
     - 299
     - +19.2
     - +4.8

Release 1.0 took 22 minutes for global route and 37 for detailed route; this
top takes 4 and 32. Global route's wire length fell from 418,512 um to
402,054 um with no overflow on any layer (M2 21%, M3 21%, M4 19%).

The clock tree stage moved one register from a branch net to a leaf of its
tree (``single sinks: 1 registers moved``), the case that left a fill-router
register 37 ps early in 1.0.

Sign-off
--------

``tsa_top``: SIGNOFF OPEN, 28 passed, open: ``goals`` (``synth_cells``
29,923 against at most 28,000, the row in ``signoff/pending``). The other
goals passed (96 MACs per cycle; die 96,300 um2 against at most 96,300).

::

    port_skew/func/SS/clk   0.026356 ns (at most 0.05), u_command.u_input.in_flight[3]_reg/CLK at 0.4802, mean 0.4538
    drop/VDD                1.3871 % (at most 2), 9.71 mV at u_result_path.g_buffer[0].u_fifo.u_buffer.u_macro
    drop/VSS                1.2356 % (at most 2), 8.65 mV at u_result_path.g_buffer[3].u_fifo.u_buffer.u_macro
    total                   300.63 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run ``release-1.0b``)
     - 1.1 (this run)
   * - top's own cells after synthesis
     - 34,607 (8,457 flops)
     - 29,923 (6,511 flops)
   * - placed cells at the top
     - 40,263
     - 35,939
   * - of them hold buffers
     - 3,601
     - 4,059
   * - placed cells without hold buffers
     - 36,662
     - 31,880
   * - wire length
     - 348,966 um
     - 337,872 um
   * - workload power at TT, all levels
     - 302.1 mW
     - 300.6 mW
   * - of it the top's own (less four tiles of 65.4 mW)
     - 40.2 mW
     - 39.0 mW
   * - setup, SS; hold, FF
     - +31.7 ps; +8.0 ps
     - +19.2 ps; +4.8 ps
   * - static drop, VDD and VSS
     - 1.39%, 1.24%
     - 1.39%, 1.24%
   * - clock: latency, skew, port skew on ``clk`` (SS), slew (TT)
     - 451 ps, 67.8 ps, 36.6 ps, 36.5 ps
     - 454 ps, 67.3 ps, 26.4 ps, 27.5 ps
   * - route times on 12 threads: global, detailed
     - 22 min, 37 min
     - 4 min, 32 min

Power falls by 1.5 mW only: four tiles take 262 mW of the 301 and the
result buffers are taken at 5 mW each, and the logic that left the top was
mostly storage that the clock gates kept idle. Hold buffers rose by 458. Each was grouped by the worst hold path at FF
through it, as for 1.0 in runs record ``top-cells``:

.. list-table::
   :header-rows: 1

   * - group
     - 1.0
     - 1.1
   * - ``s_axis_tdata``
     - 1,295
     - 1,682
   * - ``cmd_data``
     - 465
     - 260
   * - other input ports
     - 85
     - 82
   * - scan paths
     - 906
     - 746
   * - result buffer inputs
     - 531
     - 1,081
   * - tile outputs into registers
     - 173
     - 84
   * - register to register
     - 146
     - 124
   * - tile input pins
     - 0
     - 0

A low bit of ``s_axis_tdata`` now reaches six registers (both store entries
and the four fill port registers) and a high bit two, each bit through one
shared chain of 5 to 8 buffers, and the packing slots drive the result
buffers' data pins without an inverter between. Both paths therefore need
more delay at FF. The ``s_axis_tdata`` paths end with at least 21.7 ps of
hold slack (3.9 ps in 1.0), so the repair added more than they need; why
was not found. The port
skew falls from 36.6 to 26.4 ps, short of the aim of 25 ps: the latest port
register (``u_command.u_input.in_flight[3]``) sits 26 ps after the mean.

Own checks on this build: flat timing of the routed netlists with the tile
netlist in every place, func setup +19.2 ps (SS), hold +4.8 ps (FF), shift
hold +4.8 ps (FF); four-state on the RTL and the routed netlist, PASS; the
floorplan and scan check, PASS, 17 chains, 6,507 of 6,507 scan flops
chained. Scan shift with the kit's models was left to the release run.

The rtl check of the second build
---------------------------------

The second build's sign-off failed ``rtl``: 1,520 of 6,484 registers'
next states were not proven against the RTL, and registers of the same name
were listed as found only in the RTL and only in the netlist. The check had
taken its second path, which reads the RTL after optimisation
(``read_slang-optimised``). With the RTL of 1d4d37b it failed so in every
run of it on that routed database (the whole run, the A1 top's whole run,
and three runs of ``--only rtl``, one of them with ``patience = 4``). Two
things of that RTL met the second path badly. Tile 0's participation bit
in the ingress FILL queue always equals its mask bit, so synthesis merged
the two flops and the merged flop kept no name, and the router's owed bits
were an unpacked array written in generate blocks. Commit 0f5a0e7 stores
neither the duplicate bit nor the array form. With that RTL the check passed
on the second build's placed, clock tree, global route, routed and ECO
databases, and in this run.
