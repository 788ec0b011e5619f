Run top-views: the top built again against the corrected tile views
===================================================================

The top of run ``top-rebuild`` was placed, clocked and repaired against tile
views written without wire parasitics. Here it was built again from
synthesis (``make top``, 12 threads) against the views that read the routed
tile's SPEF, with the top SDC of commit a59f38b: the tiles' clock pins take
23 ps of hold uncertainty instead of 8, for the OCV derate that the views do
not carry. The tile is that of run ``top-rebuild``. The flow's content was
that of commit a59f38b for every stage; the later commits up to d7579f1
changed no stage input.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (flow mode, both corners)
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
   * - clock tree
     - +0.9
     - +9.0
     - 900
   * - global route, no overflow (M2 21.5%, M3 22.0%)
     - +6.5
     - +10.3
     - 958
   * - detailed route, filled and extracted
     - +26.0
     - +4.5
     -

The hold figures at FF include the 15 ps added at the tile clock pins.
Detailed route took 6,395 s and 17 passes, and left 0 markers (2 markers
from pass 6 to pass 16). Wire length 348,836 um, 402,407 vias.

Runtimes (12 threads): global placement 632 s, clock tree 504 s, global
route 2,349 s, detailed route 6,395 s, finish 145 s, GDS 33 s.

.. image:: pictures/tsa_top_views.png

Clock tree at SS (``reports/6_final_clock_SS.txt``): insertion delay 492.4 ps
at the top's 8,425 flops with 62.9 ps of skew; the tile clock pins at 263.0
to 265.8 ps, so that the tiles' registers (239.1 ps inside the tile, by its
SS view) are clocked 9.6 to 12.4 ps after the top's flops, against 51 ps in
run ``top-rebuild``. The result buffers are clocked 49 to 57 ps before them.

Sign-off
--------

``signoff run signoff/tsa_top.toml -j 11 --record`` (36 minutes) on the
database of this run::

    SIGNOFF FAIL tsa_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Slack itself passed in every corner and mode; it and record were marked
failed only because their pending rows had nothing left under them. The
figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +33.5 ps (SS), hold +7.1 ps (FF), +24.1 ps (SS), both modes
   * - electrical
     - fail: slew at 22 pins at SS (worst 336.8 ps), 29 at FF (354.3 ps),
       against 320 ps, all loads of one net
   * - ir
     - 1.39% (9.7 mV)
   * - drc, lvs, routing
     - pass; DRC on 198 of 990 windows, no marker beyond a stock block's
   * - power (TT, workload)
     - 302.0 mW
   * - levels, goals
     - pass; 96 MACs per cycle

The slew misses are all on ``net1935``, which carries the result path's
``shift_index[1]`` to 89 gate inputs through a BUFx10 that placement's
repair put there (``place1935``). The driver's own slew is 110.8 ps; the
wire takes it to 336.8 ps at the far pins at SS. Global route estimated
271.2 ps there, so its electrical repair, with a quarter of the limit in
hand, did not buffer the net.

Flat timing
-----------

``make top-flat`` on this database, each tile with its routed netlist and
SPEF:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - +34.2
     - +24.1
   * - func, FF
     - +223.8
     - +7.1
   * - shift, SS
     - +848.6
     - +24.1
   * - shift, FF
     - +921.7
     - +7.1

Run ``top-rebuild`` missed flat hold at FF by 14.3 ps; the corrected views
and the uncertainty at the tile pins close it.

What this run leaves
--------------------

- The slew of ``net1935`` is repaired by the ECO stage on this database
  (run ``top-eco``).
