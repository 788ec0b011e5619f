Run top-1.3: the top of release 1.3 built from synthesis and signed off
=======================================================================

The top of release 1.3 (the RTL of runs records ``result-buffer`` and
``top-control``, and the constraints and flow of commit 486ddcc, whose
ECO stage ran again after its setup repair was added) was built from synthesis to
its ECO stage with ``make top`` on 12 threads, over a fresh build of the
frozen tile, whose ``6_final.odb`` has the md5 of release 1.1
(``2296cd47...``). The sign-off runs and the project's own checks then ran
in the lanes of ``make signoff``, started by hand as each build ended, so the
whole is not one ``make signoff`` run and is not a release run.

Flow change: the SDC after the parasitics
-----------------------------------------

Each stage from the clock tree on reads the SDC, whose input and output
delays count from the register nearest the mean clock arrival
(``at_mean_arrival``). The register is picked from the timing as the SDC is
read. The global route and ECO stages read it right after the database,
before any parasitics, and sign-off reads it after its extraction. On the
clock tree stage's database of this flow with the 1.1 RTL, the two orders
picked these registers (SS and FF loaded together, as in the flow):

.. list-table::
   :header-rows: 1

   * - session
     - register picked
     - its arrival at FF against the mean
     - worst hold, ``s_axis_tdata`` (FF)
   * - SDC before the parasitics
     - ``held_word[109]`` of buffer 1
     - +8.8 ps (314.3 against 305.5)
     - +19.3 ps
   * - SDC after the parasitics
     - ``g_tracker[3].tag[6]``
     - 0.0 ps
     - +11.5 ps
   * - FF alone, after the parasitics (as sign-off)
     - ``read_pointer[4]`` of buffer 3
     - 0.0 ps
     - +11.7 ps

Read before the parasitics, the flow saw 7.8 ps more hold at the inputs
than sign-off does, the error that release 1.1 had covered with 25 ps of
extra input hold in the flow's mode (run ``top-route``). Every stage now
reads the SDC after its parasitics, as sign-off does, and the extra input
hold is gone: the flow and sign-off modes now differ only in ``scan_en``.
A two-corner session and a session at FF alone then differ by 0.2 ps at the
inputs.

Why the inputs need hold buffers
--------------------------------

An input's launch counts from the early arrival of the reference register
and its capture from the late arrival of the port register, with 5% OCV on
each and no common path to credit. At FF the clock reaches the registers
about 317 ps after the port, so the derates alone open about 30 ps, and the
8 ps of uncertainty and the register's own offset from the mean come on
top. On this build at global route a fill-router register 20 ps after the
mean at FF needed 60 ps of delay from ``s_axis_tdata``:

::

    296.5   clock network delay (propagated)     reference register, early
      1.0   s_axis_tdata[37] (in)
     75.3   four hold buffers, the input buffer and one more hold buffer
    345.2   clock network delay (propagated)     entry_data[293], late
      8.0   clock uncertainty
      3.4   library hold time
     20.2   slack (MET)

The README's earlier explanation, that the clock reaches the registers 450
ps after the port and each input needs that much delay, was wrong: the
budgets count from the mean register, not from the port.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup, SS (ps)
     - hold, FF (ps)
   * - synthesis
     - 54
     -
     -
   * - floorplan, power grid
     - 130
     -
     -
   * - global placement, detailed placement
     - 439
     - -6.6 (ideal clocks)
     -
   * - clock tree (2,299 hold buffers)
     - 506
     - +8.9
     - +9.4
   * - global route with repairs (1,044 hold buffers)
     - 2,106
     - +5.4
     - +10.7
   * - detailed route
     - 5,133
     - -1.4
     - +6.1
   * - ECO (one slew buffer, one buffer resized, 4 nets routed)
     - 810
     - +9.9
     - +6.2

The machine ran other builds beside this one, and detailed route took 85
minutes in 24 passes, against 32 minutes for 1.1 on the earlier machine.
The first pass left 10,215 markers and the fifth 5, and one marker then
stood through 18 passes before the last cleared it. Global route
took 35 minutes, most of it in hold repair. Global route's wire length was
394,107 um with no overflow on any layer (14% of M2 to M7 used), and the
routed wire 336,356 um.

The routed top came out of detailed route 1.4 ps short at SS, on a path
from the core reset synchronizer's second stage through the reset fan-out
and ``cmd_ready``'s reset gate to the port. The ECO stage repaired only
slew and hold, so it now repairs setup first, with a margin of 3 ps: one
buffer of the reset fan-out (``place3097``) was resized, and the stage ends
at +9.9 ps.

Sign-off and own checks
-----------------------

The steps of ``make signoff``, in its lanes, ran by hand on this build:

::

    PASS tile signoff (1661 s)
    PASS tile floorplan and scan (17 s)
    PASS A1 tile signoff (1587 s)
    PASS top floorplan and scan (39 s)
    PASS clock trees (0 s)
    PASS A1 top build (348 s)
    PASS flat timing (648 s)
    PASS four-state (136 s)
    PASS scan shift (1234 s)
    FAIL top signoff (2920 s)
    FAIL A1 top signoff (2978 s)
    PASS A1 flat timing, scan shift and four-state (2086 s)

``tsa_top``: SIGNOFF FAIL, 29 passed, failed ``record`` alone. The goals passed
(``synth_cells`` 27,946 against at most 28,000; die 96,300 um2 against at
most 96,300), and so did mutants (28 of 30, the survivors being the
response queue's, proven equivalent by ``make queue-proofs``, and 1.2's in
the tile). ``record`` compares the run's figures with those recorded for
1.1, which the design has moved:

::

    fail cell_area_um2: 5068.1, recorded as 5262.4 (within 105)
    fail synth_cells: 27946, recorded as 29923 (within 598)
    fail timed_endpoints: 28003, recorded as 29483 (within 590)
    port_skew/func/SS/clk   0.022321 ns (at most 0.05), u_command.u_fill_router.g_port[0].data_inverted[94]_reg/CLK at 0.4258, mean 0.4481
    drop/VDD                1.39 % (at most 2), 9.73 mV at u_result_path.g_buffer[0].u_fifo.u_buffer.u_macro
    drop/VSS                1.2356 % (at most 2), 8.65 mV at u_result_path.g_buffer[3].u_fifo.u_buffer.u_macro
    total                   300.3 mW on the run test=workload, mode func, corner TT

``tsa_top_a1``: built in 348 s on the A1 tile and signed off as the A0
top was: SIGNOFF FAIL, 29 passed, failed ``record`` alone, on the same three
figures, with the held fill at 1.0 strip per cycle.

The A1 top's flat timing, scan shift and four-state then passed (2,086 s),
after the sign-off runs above. The runs with ``--record`` (``signoff run
signoff/tsa_top.toml --record`` and ``make top-a1-signoff
A1_TOP_SIGNOFF_ARGS=--record``) then wrote the 1.3 figures to
``runs/signoff.csv`` and gave SIGNOFF PASS at both tops, 29 passed, with
``record`` not applicable to a run that writes it. The hand-off views
(``make views``) were not built on this build, and no run with
``--release`` was made at the tops.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 and 1.2 (run ``top-1.1``)
     - 1.3 (this run)
   * - top's own cells after synthesis (goal at most 28,000)
     - 29,923 (6,511 flops)
     - 27,946 (6,135 flops)
   * - placed cells at the top, without fill and taps
     - 35,939
     - 33,432
   * - of them hold buffers
     - 4,059
     - 3,343
   * - wire length
     - 337,872 um
     - 336,356 um
   * - workload power at TT, all levels
     - 300.6 mW
     - 300.3 mW
   * - of it the top's own (less four tiles of 65.4 mW)
     - 39.0 mW
     - 38.7 mW
   * - setup, SS; hold, FF (sign-off)
     - +19.2 ps; +4.8 ps
     - +7.8 ps; +6.2 ps
   * - flat timing, func and shift
     - setup +19.2 ps; hold +4.8 ps
     - setup +10.0 ps (SS); hold +6.2 ps (FF)
   * - static drop, VDD and VSS
     - 1.39%, 1.24%
     - 1.39%, 1.24%
   * - clock: latency (SS), port skew on ``clk``
     - 454 ps, 26.4 ps
     - 479 ps, 22.3 ps
   * - route times: global with repairs, detailed
     - 4 min, 32 min (12 threads, earlier machine)
     - 35 min, 85 min (12 threads, beside other runs)

Hold buffers by group, each counted with the worst hold path at FF through
it on the ECO stage's database and parasitics (an OpenSTA session of the
flow's mode, not committed):

.. list-table::
   :header-rows: 1

   * - group
     - 1.1
     - 1.3
   * - ``s_axis_tdata``
     - 1,682
     - 1,193
   * - ``cmd_data``
     - 260
     - 123
   * - other input ports
     - 82
     - 28
   * - scan paths
     - 746
     - 779
   * - result buffer inputs
     - 1,081
     - 1,048
   * - tile outputs into registers
     - 84
     - 85
   * - register to register
     - 124
     - 87

The input ports lost 680 hold buffers with the flow's extra 25 ps. The
packing slots still drive the result buffers' data pins with no inverter
between, and 1,048 buffers stand there. Release 1.0 had an inverter on each
of the 512 data pins and 531 buffers at the result buffers' inputs: 1,043
cells against 1,048 now, so the two forms place as many cells and switch
about as much, and the form without inverters keeps 512 cells out of the synthesized
netlist, where the goal counts them. It stays.

Flow against sign-off at the inputs: the ECO stage's report, which now reads
the SDC after the extracted parasitics, and sign-off gave the same worst input hold within
0.3 ps: ``s_axis_tdata`` +22.9 ps with both corners loaded against +22.6 ps
at FF alone, ``cmd_data`` +8.8 against +8.5 ps (OpenSTA sessions on the
ECO's database and parasitics, as in the first table), where 1.1's flow had
read 11 ps more than sign-off (run ``top-route``). The
margins stay as derived: 10 ps at the clock tree stage, 15 ps at global
route (the 5.9 ps that one path lost from global route to the extracted
route, run ``top-closure``) and 4 ps at the ECO stage, the same for the
inputs as for every other endpoint.

Port skew
---------

Sign-off gives 22.3 ps at SS, 21.9 ps at FF and 20.8 ps at TT, within the
aim of 25 ps, and no port register over at any corner. No change to the
tree made it. The worst register at SS is a fill-router port register
(``g_port[0].data_inverted[94]``) 22 ps before the mean, and at FF a port's
valid flag 22 ps after it; in 1.1 a command input register
(``in_flight[3]``) stood 26.4 ps after the mean. The clock tree stage still
aligns register groups only to within 15 ps past their 90th percentile, so
a port register can stand that far from the mean, and the figure can come
back in another build.

Picture
-------

``runs/pictures/tsa_top_1.3.png`` is the routed top of this run
(``build/tsa_top/reports/6_final.png``, M2 to M7, signal and clock nets).
The floorplan is 1.1's: the tiles, the result buffers in two pairs at the
east end and the keep-out in the channel between ``u_tile0`` and
``u_tile1``.
