Mackenzie-TSA integration notes
===============================

Mackenzie-TSA reaches the SoC as one hard macro, ``tsa_top``. It holds four
placed copies of the hardened tile ``tsa_tile`` around a spine of top logic,
four 256x128 result buffers and the 20 x 20 um keep-out for the SoC's thermal
and process monitor. The SoC connects only to the top's ports and supply
pins. The tile's own views are delivered beside the top's, because the top's
netlist instantiates the tile and the top's parasitics stop at the tile's
pins.

Both revisions, A0 and A1, have the same outline, pins, supply pins, port
budgets and scan chains. A1 changes one gate inside each tile (see Choosing
A0 or A1 below).

Figures below come from the runs named, whose records are kept with the
design. Where a figure rests on the typical-only SRAM views it is an
estimate, and where a figure has not been measured we say so.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - top die
     - 329.94 x 291.87 um (96,300 um2)
     - ``top-place``, unchanged in ``top-views``
   * - tile die
     - 122.688 x 125.28 um
     - ``tile-place``, ``tile-route``
   * - ``u_tile0``, ``u_tile1``
     - lower left at (0.576, 0.540) and (153.216, 0.540) um, MX
     - ``top-place``
   * - ``u_tile2``, ``u_tile3``
     - lower left at (0.576, 166.050) and (133.200, 166.050) um, R0
     - ``top-place``
   * - spine between the tile rows
     - 40.23 um high, y 125.82 to 166.05 um
     - ``top-place``
   * - channel ``u_tile2`` to ``u_tile3``
     - 9.936 um
     - ``top-eco`` (floorplan check)
   * - channel ``u_tile0`` to ``u_tile1``
     - 29.95 um, x 123.26 to 153.22 um, holds the keep-out
     - ``top-place``
   * - signal routing
     - M2 to M7 used; M8 and M9 carry only power
     - ``top-views``, ``top-eco``

The pins of the top sit on three edges. The SoC should place the macro
unrotated (R0), so that ingress faces west and egress east as the
specification asks; a mirrored placement moves every pin with it.

- West edge, within the spine band: the ingress ``s_axis_*``, y 138.6 to
  164.1 um, on M4 and M6.
- East edge, within the spine band: the egress ``m_axis_*``, y 127.8 to
  153.3 um, on M4 and M6.
- South edge, within the channel between ``u_tile0`` and ``u_tile1``:
  command, APB, resets, test and scan, x 124.3 to 152.2 um, on M5 and M7.
  ``clk`` (x 138.25 um) is at the middle of the channel, under the keep-out,
  and ``pclk`` (x 148.24 um) 10 um east of it, both on M5.
- North edge: no pins.

The pin positions are those of the delivered abstract. The routed top of run
``top-eco`` passed the flow's floorplan check of pin sides, layers and
keep-out.

Ports and budgets
-----------------

The budgets are the time outside the macro, each side of the port, against
the top's clock. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output loads 10 fF. A budget is measured from the clock at the register
nearest the mean clock arrival of the macro's registers (``-reference_pin``
in the delivered SDC). The SoC's registers on these interfaces are therefore
taken to be clocked together with the macro's own, which the clock reaches
about 499 ps after the ``clk`` pin at SS (see Clocks). Minimum delays are 0
in and 0 out, so an input may change no earlier than that clock edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - clock
     - edge
     - input budget
     - output budget
   * - ingress (AXI4-Stream)
     - ``s_axis_tvalid``, ``s_axis_tdata[255:0]``, ``s_axis_tlast``,
       ``s_axis_tready``
     - 259
     - ``clk``
     - west
     - 450 ps
     - 450 ps
   * - egress (AXI4-Stream)
     - ``m_axis_tvalid``, ``m_axis_tdata[255:0]``, ``m_axis_tlast``,
       ``m_axis_tid[1:0]``, ``m_axis_tready``
     - 261
     - ``clk``
     - east
     - 500 ps
     - 500 ps
   * - command and completion
     - ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_ready``, ``cmd_rsp_valid``,
       ``cmd_rsp_data[15:0]``, ``cmd_rsp_ready``
     - 84
     - ``clk``
     - south
     - 400 ps
     - 400 ps
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - 81
     - ``pclk``
     - south
     - 4.0 ns
     - 4.0 ns
   * - scan data
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - 34
     - ``clk`` (0 to 15), ``pclk`` (16)
     - south
     - 200 ps
     - 200 ps
   * - clocks, resets, test
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``
     - 6
     -
     - south
     - see below
     -

That is 725 signal pins. The functions and the transfer rules of every port
are in the Mackenzie-TSA interface, Top ports, and its section Hold gives a
rule that the SoC's egress receiver must keep. The same budgets hold in scan
shift, where the core clock runs at 10 ns.

The tile's own 251 pins lie on its spine edge and are budgeted at 450 ps in
and out inside the top. They matter to the SoC only through the top.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - ``clk``
     - 1.0 ns in func, 10 ns in shift; 30 ps setup and 8 ps hold uncertainty
     -
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``; ``clk`` must be at least three times as
       fast
     -
   * - ``clk`` insertion at SS, top's flops
     - 492 ps mean, 63 ps spread (the flow's clock report); the tiles'
       registers 9.6 to 12.4 ps after the top's flops by the tile's SS view,
       -0.7 to +1.3 ps at FF
     - ``top-views`` (the ECO of ``top-eco`` left the tree as it was)
   * - clock tree paths of the delivered top models, earliest to latest
       sink, rising edge, no derate
     - ``clk`` 372 to 486 ps at SS, 281 to 374 ps at TT, 230 to 314 ps at FF;
       ``pclk`` 46 to 117 ps at SS
     - ``make views`` on the A0 top of run ``top-eco``
   * - ``clk`` insertion in the tile at SS
     - 247.5 ps mean at the flops in its own clock report, with a driving
       cell on ``clk``; clock tree paths of 131 to 239 ps in its delivered
       model, without one
     - the A0 tile as rebuilt for hand-off, whose setup and hold match
       ``tile-route``; ``make views``

The delivered Liberty gives the insertion of each clock as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pin,
which the SoC's tree builder can balance against. The latest sink of
``clk`` is a tile register behind the tile's own tree. OpenSTA's model
writer stops that path at the tile's clock pin (247 ps at SS, below the
earliest sink), so both paths are taken from OpenSTA's report of clock
latency with the macros' own trees.

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is asserted
asynchronously and released through a synchronizer on its own clock, so the
SoC needs no release timing at the port. The constraints bound every path
from them to 1.0 ns with no hold check. What a reset of either domain alone
does, and when ``pclk`` may stop, is given in the Mackenzie-TSA interface,
Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``presetn``
     - clocks
   * - func
     - 0
     - 0
     - free
     - ``clk`` 1.0 ns, ``pclk`` 10 ns
   * - shift
     - 1
     - 1
     - held high
     - both at 10 ns

``scan_en`` and ``test_mode`` are static in each mode and have no budget.
``test_mode`` bypasses the reset synchronizers.

Scan chains
-----------

Every flop but the reset synchronizers is a scan flop. The top has 17 chains.
Chains 0 to 15 run on ``clk``: each passes one tile chain first and ends on a
reset register of the top. Chain 16 holds the ``pclk`` domain alone.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
     - run
   * - 0 to 15
     - ``clk``
     - 1,284 to 1,286 (a tile chain of 758 or 759 and 526 or 527 top flops)
     - ``top-eco``
   * - 16
     - ``pclk``
     - 30
     - ``top-eco``
   * - all
     -
     - 20,585 scan flops (3,033 in each tile, 8,453 at the top)
     - ``top-eco``

The table gives the chains of release 1.0. The tile of release 1.4 has
2,889 scan flops on four chains of 722 to 723 flops and 30 spare flops in no
chain (run ``tile-1.4``), and the top's 1.4 chains are not yet built.

Every chain shifted in simulation with the kit's own cell models (run
``top-eco``, ``make scan-shift-kit``). ASAP7 scan flops have only an inverted output, so a chain
may invert its data. The scan stitch of each level writes the order and
polarity of every chain with its build, but these lists are not yet part of
the delivered views.

Power
-----

The supply pins are ``VDD`` and ``VSS``. At the top they are M9 straps at
10.8 um pitch over the whole die, above an M8 mesh, and every tile joins them
through M7 straps to its own M6 pins. The Liberty views carry them as
``pg_pin`` groups.

The static IR drop was judged against an assumed bump plan: 16 um pads in
rows 43.2 um apart, ``VDD`` and ``VSS`` in turn every 21.6 um along a row,
each row starting with the other rail, which gives 53 ``VDD`` and 52 ``VSS``
bumps (run ``top-ir``). The SoC's package must give the same density of
bumps for each rail over the macro, or the top's figure must be judged again.

The 3% limit on each rail is shared between the levels, since their drops
add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - tile
     - 1%
     - at most 0.51%
     - at most 0.51%
     - ``tile-route``, second pass
   * - top, tiles' pins tied
     - 2%
     - 1.39%
     - 1.24%
     - ``top-1.1`` (the same figures in ``top-eco`` of release 1.0)
   * - sum
     - 3%
     - at most 1.90%
     - at most 1.75%
     -

The tile's sign-off gives one figure, 0.51% (3.6 mV), for its worse rail.
The top's analysis ties each tile's pin pieces together, so it leaves out
the tile's own drop, which is why the two figures add. Both analyses take
each 256x32 bank at 2 mW and each 256x128 result buffer at 5 mW. The whole engine draws 301 mW on
the bench workload at TT (run ``top-1.1``), of which each tile takes
65.5 mW with 57.9 mW in its SRAMs (run ``tile-route``). These power figures
come from the typical-only SRAM views and are estimates.

Monitor keep-out
----------------

The keep-out is the box (128.228, 56.18) to (148.228, 76.18) um in the top's
coordinates, in the channel between ``u_tile0`` and ``u_tile1`` and level
with their arrays (run ``top-place``). It holds no cell and no signal wire:
the floorplan puts a placement blockage and an obstruction on M1 to M7 over
it, and the rows stop 2 um short of it. The routed top of run
``top-eco`` was checked clear of cells, with M2 to M7 blocked. In the
A0 top that ``make views`` read, no supply wire lies in it below M8, and the
power mesh on M8 and M9 crosses it.

The delivered abstract leaves the keep-out open on the layers that the
floorplan keeps clear, so that the SoC can place its monitor there. No
route from the keep-out to the edge is reserved: the channel's 5 um lanes on
either side carry the command and APB buses north to the spine. The
monitor's connections must be agreed before it is placed.

Views
-----

``make views`` writes one folder under ``build/views`` for each level and
revision: ``tsa_tile_A0``, ``tsa_tile_A1``, ``tsa_top_A0`` and
``tsa_top_A1``. Each folder holds a README that names every file with its
source, corner or mode.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``tsa_top.gds``
     - the tile's layout is placed inside as its own cell; the kit has no
       layout of either SRAM, which stay empty black boxes
   * - abstract
     - ``tsa_top.lef``
     - every used layer obstructed, except the keep-out on M1 to M7
   * - netlist
     - ``tsa_top.v``
     - routed; the tile is an instance of ``tsa_tile``, whose netlist is in
       the tile's folder
   * - parasitics
     - ``tsa_top.spef``
     - one file for every corner (see below)
   * - timing
     - ``tsa_top_SS.lib``, ``tsa_top_TT.lib``, ``tsa_top_FF.lib``
     - one OpenROAD session a corner, func mode with ``scan_en`` free,
       tiles included, supplies as ``pg_pin``
   * - constraints
     - ``tsa_top_func.sdc``, ``tsa_top_shift.sdc``
     - the constraints of each sign-off mode, as read on the routed layout

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - use
   * - SS
     - 0.63 V
     - 100 C
     - setup, with 5% OCV
   * - TT
     - 0.70 V
     - 25 C
     - power
   * - FF
     - 0.77 V
     - 0 C
     - hold, with 5% OCV

The kit's extraction rules hold a single corner, so each level has one
parasitics file, and the SS and FF timing differ only in their cells. Wire
variation is covered only by the 5% OCV derate on nets.

Each timing model is written from the level's routed database and its own
parasitics, in func mode with two changes to the constraints. The driving
cell is left out, because the writer would fold it into every input arc, and
``scan_en`` is left free, so that the scan ports keep their arcs at the
functional period. Shift timing at 10 ns rests on the shift SDC with the
netlist and the parasitics. The area of each model is the outline of its
level. The models carry no derate, because the writer ignores the derates of
the constraints (a model written without them is the same file), so the SoC
applies its own OCV to the macro's arcs.

The tile views that the tops of runs ``top-closure`` and ``top-rebuild``
were built against were written after an extraction that the timing engine
never read, so they carried no wire parasitics: 196 ps of clock insertion
at SS against 239 ps in the delivered model. The delivered tile models read
the routed tile's SPEF, and the signed-off top of run ``top-eco`` was built
and judged against them. Since they carry no OCV derate inside the tile,
the top's SDC gives the tile clock pins 23 ps of hold uncertainty instead of
8, and the same 30 ps of setup uncertainty as every other endpoint. An
uncertainty set on a pin replaces the clock's for both checks at that pin,
so an SoC SDC that gives the tiles' clock pins a hold value must give them a
setup value too; the top's SDC of releases 1.0 to 1.5 gave the hold value
alone, so those releases checked setup at the tiles' inputs without
uncertainty (runs record ``tile-pin-uncertainty``). Flat timing of both levels' routed netlists with their parasitics, which
does not rest on the views, passes at SS and FF in both modes on that top
(setup +34.2 ps at SS, hold +7.1 ps at FF), and on the top rebuilt in run
``top-repeat`` (setup +31.3 ps at SS, hold +8.0 ps at FF). The delivered top models are
built on the delivered tile models.

Every Liberty file is read back before it is kept. OpenSTA must read it
without a warning and list ``VDD`` as power and ``VSS`` as ground, Yosys
(``read_liberty -lib``) must give a black box with the same signal ports and
no supply port. Every pin and bus must name both supplies in
``related_power_pin`` and ``related_ground_pin``, with their voltages in
``voltage_map``, and no clock's latest sink may come before its earliest.
Five spoiled copies of the A0 tile's SS model (an unclosed ``pg_pin`` group,
supplies written as plain inputs, an unknown ground pin, a missing
``voltage_map``, a clock tree path out of order) must each be rejected by
the same check, which ``make views`` runs every time.

What rests on the typical-only SRAM views
-----------------------------------------

The kit gives both SRAMs (``fakeram7_256x32`` in the tiles and
``fakeram_256x128`` at the top) a typical view only. Every corner reads it,
derated by 10% each way. The following are therefore estimates:

- every timing figure through an SRAM at SS and FF: the read data paths into
  the edge registers and the result path, and the 50 ps of hold that the SRAM
  inputs need;
- the power figures above;
- the clock balance of the SRAM clock pins, which hang on the register tree.

The static IR drop does not rest on these views, because it takes the
specification's fixed power for each SRAM. The port arcs of the delivered
models do not either, since every port of both levels is captured by or
launched from a flop.

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a late fix can be
made by a change of metal alone. They are placed in clusters named
``spare_cNN``, and every cell of a cluster is named after it: for example
``spare_c07_and2_0``, with ``spare_tie_c07`` as its tie cell and
``spare_low_c07`` as its tie net.
The file ``reports/spares.txt`` of each level's build lists every cluster
with its site and location.

.. list-table::
   :header-rows: 1

   * - level
     - spares
     - where
   * - tile
     - 300 in 27 clusters, with 27 tie cells
     - one set in each 20 um window of the core of which at least a quarter
       is rows, and two sets each beside the fill grant, ``array_hold_reg``
       and the bank address select
   * - top
     - 340 in 30 clusters, with 30 tie cells
     - one set in each 40 um window of which at least a quarter is rows, one
       set every 40 um along the spine, and two sets beside each result
       buffer's pin edge

A set is two NAND2, two NOR2 and two inverters, an AND2x4, an OR2x4, an
AO22x2 (the mux) and one ``SDFHx1``. The sizing is derived in the
Mackenzie-TSA specification, Spare cells. Each copy of the tile carries its
own spares, so the top holds 1,200 tile spares besides its own.

In the delivered databases every spare that no change uses has its inputs
tied low by its cluster's tie cell and its outputs open. Spare gates, tie
cells and tie nets are ``dont_touch``. Spare flops hang on a leaf of the
ungated ``clk`` tree and are in no scan chain. Spares do not change the outline, the pins or the
floorplan's utilization.

A metal-only change that uses spares works as follows:

- The cells stay where they are, and with them every layer up to M1 and
  ``V0``. Only signal routing changes: M2 to M6 with ``V1`` to ``V5`` in the
  tile, M2 to M7 with ``V1`` to ``V6`` at the top. The supply grid (M5 and
  M6 straps in the tile, M7 to M9 at the top) is not touched.
- Each input of a spare that the fix uses is cut from its tie net and joined
  to its new net. The tie cell stays in place for the rest of its cluster,
  even when nothing is left on it. Outputs that the fix uses are wired to
  their loads.
- ``dont_touch`` must be cleared in the database on the spares and tie nets
  that change, since odb refuses to connect or disconnect them otherwise
  (ODB-0369 and ODB-0373). The floorplan and scan check then no longer
  applies to those spares as it stands.
- A spare flop already sits on a clock leaf. When a fix uses one, its ``SI``
  takes the net on the ``SI`` of a chained flop beside it, that flop's
  ``SI`` takes the spare's ``QN``, and its ``SE`` moves to that flop's scan
  enable net. The chain is then one flop longer and inverts once more, and
  the expected chain lengths and polarities of the scan shift test change
  with it.

The new netlist, parasitics, GDS and timing models of the changed level are
delivered again. Its abstract does not change.

Choosing A0 or A1
-----------------

A0 fills the operand buffers only on odd cycles. A1 also lets a pending fill
take an even cycle while egress backpressure holds the arrays, so that a
tile takes one strip per cycle during a stall instead of one every other
cycle. The customer's loader firmware needs A1, but the change still awaits
the customer's approval, so both are delivered.

- Both revisions have the same outline, pin positions, supply pins, port
  budgets, clock pins and scan chain lengths. A1 is a change to metal and
  vias only on the routed A0 tile, made from a spare AND2, so every cell,
  macro, pin, clock buffer and grid shape stays, and the SoC can take one
  revision's views for floorplanning and change to the other's GDS, netlist,
  parasitics and models late, after A0's base layers are fixed.
- Software sees only the fill rate during stalls. Commands, results,
  ordering and resets behave the same (Mackenzie-TSA specification, Revision
  A1).
- The views of one revision must be used together: the top's A1 views are
  built on the A1 tile's.

Status at hand-off
------------------

The released views are those of release 1.5 (commit 40f61db, run
``release-1.5``): ``tsa_tile``, ``tsa_tile_a1``, ``tsa_top`` and
``tsa_top_a1`` gave SIGNOFF PASS with ``--release``. The README names each
release by its commit and gives the figures with the run that made them, and
every release stays buildable from its commit.

- The top's SDC of releases 1.0 to 1.5 gives the tiles' clock pins a hold
  uncertainty alone, so those releases check setup at the tiles' inputs
  without uncertainty. Commit c570948 gives the pins 30 ps of setup
  uncertainty too, and the top built on it, with the ECO stage of commit
  82644ab, gives SIGNOFF PASS with ``--release`` in both revisions: setup
  +7.3 ps at SS, hold +4.2 ps at FF, flat timing +7.3 ps and +4.2 ps (the same
  in A1), 301.77 mW on the workload (run ``tile-pin-uncertainty``). On the
  ECO stage of c570948 the worst setup check at a tile input had +399.7 ps
  of slack. No release has been made of this build.
- Top of 1.5: setup +13.1 ps at SS, hold +4.3 ps at FF, flat timing +6.9 ps
  and +1.7 ps (A1 +8.1 ps and +1.6 ps), static drop 1.27% on VDD and 1.07% on
  VSS, port skew 20.2 ps on ``clk``, 301.7 mW on the workload at TT with four
  tiles (runs ``split-step`` and ``release-1.5``). Its tiles, outline and
  pins are those of 1.4.
- The 1.5 top has lane queues of seven beats, so that split-K MATMULs whose
  tiles start out of step complete 256 cycles apart from the second one on.
  The 1.4 top completed them 266 cycles apart for as long as they followed
  one another, and a shift table write could cost its stream 40 to 170
  cycles, so an integration on 1.4 views should move to 1.5.
- Top of 1.4: setup +16.0 ps at SS, hold +5.6 ps at FF, static drop 1.21% on
  VDD and 1.07% on VSS, port skew 20.4 ps on ``clk`` (at most 50), 301.3 mW
  on the workload at TT with four tiles (runs ``egress-select`` and
  ``release-1.4``). Tile of 1.4: setup +33.0 ps, hold +6.3 ps (A1 +4.5 ps),
  static drop 0.51%.
- The 1.4 tile (three-entry fill queue, spare cells, A1 in metal only) is
  1.5 um narrower than that of 1.3 (121.176 x 125.28 um), with the pins in
  the same order on the same edge, so the top's floorplan and views changed
  with it. The top carries the result lanes' early shift lookup and one-hot
  selects in the egress and the lane queues.
- Release 1.5 misses four of the project's own targets: the workload power
  of the tile (65.62 mW) and of the engine (301.71 mW) against 1.3, the top's
  hold buffers (5,541 against 3,601) and the tile's mutants in control logic
  (17 of 20). The README lists them.
- Release 1.3 (commit 3c7f263, run ``release-1.3``) had setup +7.8 ps and
  hold +6.2 ps at the top and drew 300.3 mW.
- Both levels are built without the placer's mirroring step, so that one
  input gives one layout.
