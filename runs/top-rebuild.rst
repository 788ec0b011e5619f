Run top-rebuild: both levels from an empty build folder, and the tile views without wires
=========================================================================================

The machine was new, so the tile (``make tile``, 8 threads) and the top
(``make top``, 12 threads) were built from synthesis on, then judged by
``signoff run`` at both levels and by flat timing (``make top-flat``). The
flow was that of commit b721d24: the repeated flow code merged into
``flow/common``, and two changes to the top's global route for the misses of
run ``top-closure``.

The tile came out exactly as before. Its whole sign-off passed with the
figures of run ``tile-route`` (setup +34.2 ps, hold +9.9 ps at FF), and
``--record`` left ``runs/signoff.csv`` as it was::

    SIGNOFF PASS tsa_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Global route
------------

Run ``top-closure`` lost 5.9 ps of FF hold on one scan path between global
route and the extracted route. Most of its first-pass router markers were
on M2 and M3 in the spine. We changed two things:

- The hold margin at global route went from 6 to 15 ps, with a second hold
  round after the last electrical repair.
- Global route keeps 0.5 of M2 and 0.4 of M3 in reserve, as in the tile (it
  was 0.25 on every layer).

Global route needed ten extra iterations but ended with no overflow (M2
21.3%, M3 22.3%, M5 11.0% used). Hold repair added 984 buffers there,
against 126 before. The stage took 40 minutes, against 12.

.. list-table::
   :header-rows: 1

   * - stage (flow mode, both corners)
     - ``top-closure`` setup SS / hold FF (ps)
     - ``top-rebuild`` setup SS / hold FF (ps)
   * - clock tree
     - +3.3 / +8.2
     - +3.3 / +8.2
   * - global route
     - +5.5 / +4.0
     - +2.7 / +9.0
   * - detailed route, filled and extracted
     - +21.6 / -1.9
     - +24.6 / +6.4

Detailed route took 106 minutes and 29 passes: 11,200 markers after the
first pass (12,834 before), then 1,028, 464 and 11, and 0 after the last.

.. image:: pictures/tsa_top_rebuild.png

Sign-off with the views as built
--------------------------------

The whole ``signoff run signoff/tsa_top.toml`` (-j 11, 36 minutes) passed
28 checks. Slack passed at every corner in both modes (setup +33.4 ps, hold
+6.4 ps at FF). The slack check was marked failed only because the pending
row for the FF hold miss of run ``top-closure`` had nothing under it.
Record stayed open, and the run was not made with ``--record``.

Flat timing then disagreed::

    flat timing, mode func, corner FF: build/tsa_top/6_final.v with build/tsa_tile/6_final.v in every tile
    worst setup 215.5 ps, tns 0.0 ps
    worst hold -14.3 ps, tns -15.0 ps

The two misses are paths from a top register into a tile:
``tile_reset_n[3]_reg`` to ``u_tile3/reset_n_reg`` (-14.3 ps) and
``fill_addr[12]_reg`` to ``u_tile1/u_fill_queue.input_address[4]_reg``
(-0.5 ps). At SS, flat timing gives setup +29.1 ps and hold +4.9 ps in both
modes.

The tile views had no wires
---------------------------

At the top, the sign-off gave the first of these paths +21.0 ps, so 35 ps
lay between the view and the flat netlist. Timed alone with the view SDC,
the tile puts ``reset_n_reg`` 143.2 ps after its clock pin at FF and needs
``rst_n`` to hold 99 ps past the clock pin (107 ps with the 8 ps uncertainty). The FF view gave 70.5 ps.
``flow/tile/timing_model.tcl`` ran ``extract_parasitics`` and never read the
result back, so ``write_timing_model`` timed the tile without wire
parasitics. The views now read the routed tile's own SPEF:

.. list-table::
   :header-rows: 1

   * - view
     - clock tree path, before (ps)
     - clock tree path, with the SPEF (ps)
     - ``rst_n`` hold constraint, before / after (ps)
   * - SS
     - 196.2
     - 239.1
     - 101.3 / 128.1
   * - TT
     -
     - 179.0
     -
   * - FF
     - 115.7
     - 144.9
     - 70.5 / 89.6

The top's tree was balanced to the old views. With the new ones, the tiles'
registers are clocked 51 ps after the top's flops at SS (312.3 ps at the
tile pins plus 239.1) and 26 ps after at FF, where the old views gave 9 ps
and -3 ps.

The sign-off's timing checks were then run again on the same top database
with the new views (``--only slack,clocks,electrical``, own ``--out``):

.. list-table::
   :header-rows: 1

   * - check
     - old tile views
     - tile views with the SPEF
   * - setup, SS
     - +33.4 ps
     - +33.4 ps
   * - hold, FF
     - +6.4 ps
     - -1.3 ps, ``tile_reset_n[3]_reg/QN`` to ``u_tile3/rst_n``, 1 of
       18,290 endpoints, both modes
   * - clocks, electrical
     - pass
     - pass

That leaves 13 ps between the corrected view and flat timing on this path.
The view carries no OCV derate inside the tile. The flat netlist derates
the tile's 150 ps clock path late and its 51 ps of input buffers early, and
that accounts for about 10 ps. The tile's clock pin is also timed there
with the top tree's slew rather than an ideal edge.

What this run leaves
--------------------

- The top database of this run was placed, clocked and repaired against
  views without wires. It misses hold at FF by 1.3 ps in sign-off with the
  corrected views, and by 14.3 ps in flat timing.
- The top must be built again from synthesis with the corrected views.
  Its tree will then place the tile pins about 40 ps earlier. Hold repair
  into the tiles needs a margin for the 13 ps that the view still lacks
  against flat timing.
- Not run on this database: the four-state and scan-shift simulations, the
  floorplan and scan check, and the ECO stage.

The rebuild against the corrected views (commit a59f38b) is run
``top-views`` (``top-views.rst``).
