Run top-route: the top through routing, ECO, GDS and a whole sign-off run
========================================================================

``make top-gds`` on 12 threads from synthesis, RTL at the freeze (commit
bddd21e), with the views of the signed-off tile (run ``tile-route``, second
pass), then ``signoff run signoff/tsa_top.toml``. Flow at commit b07df1a.

Clock tree and global route
---------------------------

The tree is built as in run ``top-cts``: the tiles' and SRAMs' clock pins are
taken off the net, the register trees are built, and the tiles are hung where
their registers meet the top's flops by the insertion delay of the tile's SS
view (196 ps). Global route had no overflow on any layer, and electrical
repair now keeps a 15% slew margin (the broadcast ``seq_k_strips[6]`` reached
328 ps against 320 in run ``top-cts``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - hold at FF (ps)
     - note
   * - global route (flow mode)
     - +8.7
     - +4.8
     - no overflow, no slew or capacitance miss
   * - detailed route, filled and extracted
     - +22.3
     - -1.3
     - 0 router markers
   * - signoff, func mode
     - +30.8
     - -5.7 (-11.2 at SS)
     - 35 hold misses at FF, one slew miss

Detailed route
--------------

The first pass left 12,094 markers, most of them end-of-line keep-outs and
shorts on M2 in the spine, where most of the top's 38,827 cells sit between
the tile rows (cells and macros take 76.8% of the core). They fell to 1,181, 631 and then to none in the 36th
pass, in 99 minutes on 12 threads. An earlier attempt on 4 threads had taken
75 minutes for the first pass alone and was stopped. Lines from
``logs/6_2_route.log``::

    [INFO DRT-0199]   Number of violations = 12094.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Short                0      2   1178     37    223      3    122
    eolKeepOut           0      0   3183      0    453      0    252
    ...
    [INFO DRT-0199]   Number of violations = 0.

Wire length is 346,500 um, 119,000 of it on M3 and 88,000 on M4; M7
carries 6,800 um.

ECO
---

``flow/top/eco.tcl`` reads the routed database with its extracted
parasitics, locks every placed cell, repairs slew with a 10% margin and hold
with a 4 ps margin, and routes again only the nets whose pins changed. It
found 11 slew misses (8 buffers) and 26 hold endpoints, worst -1.3 ps in the
flow's own timing (17 buffers), and touched 48 nets. Its detailed route then
ran a first pass over the whole die (1,042 markers, 27 minutes beside the CI
run), reached 847 markers in the second, and stopped in the third::

    [ERROR DRT-1231] Pin u_result_path.g_lane\[0\].u_queue.entry\[20\]_reg/SI does not have access point

That pin's net was not touched. The stage is kept as ``make top-eco``
(writing ``7_eco``) and is not part of ``top-gds``, so the database signed
off below is the one before it.

The stage then learned to retry (commit 665b170): it reads the pin from the
router's message, removes the wires of that pin's net and starts the router
again, up to three times. A second ``make top-eco`` on 12 threads, alone on
the machine, met the same pin 57 minutes in, at the start of the third
pass (847 markers)::

    [ERROR DRT-1231] Pin u_result_path.g_lane\[0\].u_queue.entry\[20\]_reg/SI does not have access point
    ECO: u_result_path.g_lane\[0\].u_queue.entry\[20\]_reg/SI had no access point; _05114_ is routed again

The restarted route was stopped unfinished when the session ended. Each
router start takes the whole die again (a first pass of 27 to 30 minutes),
so the next attempt should also limit the route to the touched nets.

Clock tree after routing
------------------------

Lines from ``reports/6_final_clock_SS.txt``::

    group  count   min     max    mean   spread
    flops   8425   436.2   511.7   486.5    75.5
    gates    150   354.1   442.1   406.4    88.0
    srams      4   429.3   439.1   434.1     9.8
    tiles      4   292.3   292.8   292.6     0.5
    tile insertion delay from the SS view 196.2 ps
    u_tile0/clk                                            292.6   488.8    +2.3
    u_tile3/clk                                            292.8   488.9    +2.5

Routing moved the whole tree about 30 ps earlier than the estimate at the
tree stage (516 ps); the tiles' registers stay within 2.5 ps of the top's
flops. At FF the insertion is 307 ps and the flops spread over 50 ps.

.. image:: pictures/tsa_top_clock.png

Sign-off
--------

The first whole run, with the configuration of commit 52360cf, gave
``SIGNOFF FAIL``: 9 checks passed, and 13 failed only because their pending
rows from before routing had nothing left under them. A configuration
fault made equiv and rtl stop at once (a macro pin named among the
inserted ports). With the tiles' scan inputs held at 0 instead (commit
d3a575a), equiv and rtl both pass in runs of their own. Before that, rtl had
left 2,844 registers of the command path unproved, behind 16 tile scan
inputs that the layout drives from the top's chains.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +30.8 ps (SS); hold -11.2 ps at SS (``scan_in[9]`` to a scan
       input, 11 endpoints) and -5.7 ps at FF (``s_axis_tdata[153]``, 35
       endpoints), in both modes
   * - electrical
     - ``wire184/A``: 378 ps of slew at SS against 320; a BUFx3 drives a long
       net to a BUFx16f ahead of an output buffer
   * - clocks
     - 69.9 ps of slew at TT against 60 on one of 8,457 clock pins
   * - ir
     - 2.86% (20 mV) on VDD at ``u_tile1``, 5.94% (41.6 mV) on VSS at
       ``u_tile0``, against 2%
   * - power
     - 302 mW on the workload at TT, each tile counted at its own run's
       65.5 mW
   * - drc
     - no marker beyond a stock block's; 82,981 markers in 18 rules that
       stock blocks break too, on 198 of the 990 windows that the deck drew
   * - lvs
     - clean, traced to the cells' and the tile's pins (the kit has no LVS
       deck, and the result buffers have no layout)
   * - gatesim, bench, coverage, mutants
     - pass (22 netlist runs; 100% lines, 99.7% branches)
   * - goals
     - 96 MACs per cycle against 128

IR drop is twice as high on VSS as on VDD, although the grid has the same
straps and vias on both nets (1,229 against 1,222 V6 cuts, the same M7 to M9
straps). VSS has 42 bumps where VDD has 56 under the assumed bump plan, and
each tile's current enters the analysis at one node of its supply pins. The
drop was not split into grid and package shares here.

Final whole run
---------------

``signoff run signoff/tsa_top.toml`` on 13 threads at commit f9b615c, with the
pending list updated, took 2,060 s (DRC is most of it) and ended::

    SIGNOFF OPEN tsa_top (not signed off): 24 passed; open: ir, slack, clocks,
    electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

Its figures: 129,437 cells over all levels, 38,827 placed at the top, 76.8%
utilization with the macros, 346,345 um of signal wire, clock latency 456 ps
and skew 70 ps (the top's own registers), 302 mW, setup +30.8 ps and hold
-11.2 ps.

Flat timing
-----------

``make top-flat``: both routed netlists in ``sta``, the tile's SPEF read under
each tile instance, the top's SDC in each mode, one mode and corner a
session. Every driver of a routed net is annotated; the 1,977 unannotated
drivers are the clock trees' dummy loads, the unread input ports and sixteen
repeaters that drive nothing (see below).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - +18.8
     - +4.7
   * - func, FF
     - +212.0
     - -1.3
   * - shift, SS
     - +792.3
     - +4.7
   * - shift, FF
     - +905.1
     - -1.3

The worst setup path runs from ``s_axis_tvalid`` to the enable of a fill
router clock gate. Its port budget counts from the mean arrival of all
registers, which includes the tiles' registers in flat timing. The hold miss is
the scan path into ``u_command.u_input.entry[62]_reg/SI`` (-1.3 ps), which
the ECO repairs.

Own checks
----------

- Floorplan and scan (``scripts/check_floorplan.tcl`` on ``6_final.odb``):
  every item passes at both levels. At the top: 17 chains (526 or 527 top
  flops ahead of each tile chain, and 30 on ``pclk``), 8,453 of 8,453 scan
  flops chained, channel 9.94 um, keep-out clear, SLVT 0 of 38,827 cells.
- Scan shift (``make scan-shift``): every chain of the tile (758, 758, 758
  and 759 flops) and of the top (1,284 to 1,286 through each tile, and 30)
  shifts the whole pattern, with the reported lengths and polarities, and
  the chains hold all 20,585 scan flops. The three spoiled tile netlists are
  rejected. Flops are behavioural models here.
- Four-state (``make four-state-final``): the RTL passes; the routed netlists
  fail on ``scan_out[0]``, unknown from 60.6 ns on, because each chain ends on
  a data register without reset. All 12,784 unknown samples are on
  ``scan_out``; every other output stayed known::

      FAIL: scan_out[0] unknown at 60.600 ns (12784 unknown samples)
        scan_out unknown in 12784 samples, the other outputs in 0
- Sixteen BUFx12 repeaters (``wire260`` to ``wire275``) drive nothing. They
  fed the tiles' scan inputs from the ports before the chains were stitched,
  and the stitch step leaves them.

.. image:: pictures/tsa_top_route.png
