Run top-a1: the routed A0 top with the A1 tile
==============================================

``make top-a1`` reads the routed A0 top from the DEF of its final stage
(``7_eco`` of run ``top-eco``) against the A1 tile's abstract, which is byte
for byte the abstract that the top was routed to, so that the four tile
instances take the A1 tile. Nothing of the top is placed or routed again.
The rule extracts the result, writes its netlist and parasitics, reports it
with the A1 tile's views (``flow/top/a1_database.tcl``) and streams it with
the A1 tile's GDS. The A1 tile is that of run ``tile-a1-eco`` as rebuilt at
commit 122d268 with identical DEF and netlist. Flow at commit 122d268;
sign-off from the root of the patched copy, where make links the layouts
(``make top-a1-signoff``).

First attempts
--------------

Two earlier sign-off runs of this configuration, on the top of run
``top-rebuild``, taught the rules two things:

- A first rule copied the A0 files under the A1 name, and sign-off refused
  it (``frozen.start is the final layout itself``). The database is read from
  the A0 DEF instead, so that ``[frozen]`` compares two databases.
- A run lists among its inputs only the files under its root, and the top's
  levels check looks there for a tile run that judged the same GDS. With the
  layouts named from outside the copy (``../../tsa_tile_a1``), levels failed
  with ``no run of its own has judged this GDS``. make now links the layouts
  into the copy's build folder under fixed names, and both A1 configurations
  name them so.

A third run, on this database, stopped with errors when a ``make views``
started beside it remade the copy from a new commit and deleted its links
(``there is no file build/tsa_tile_a1/6_final.gds``). Every job inside the
copy now holds the copy's lock shared, so that a remake waits for it.

Database
--------

.. list-table::
   :header-rows: 1

   * - flow mode, extracted, A1 tile views
     - A0 top (``7_eco``, A0 views)
     - A1 top
   * - setup, SS
     - +26.1 ps
     - +32.4 ps
   * - hold, FF (with the flow's 25 ps at the inputs)
     - +3.4 ps
     - +5.7 ps
   * - slew, capacitance, fanout over their limits
     - none
     - none

The A1 top is extracted in a session of its own from the DEF, which puts
the clock tree 12 ps earlier at SS than the A0 stage's own report (insertion
480.7 ps against 492.4 ps at the top's flops); the tiles' registers are
clocked 12.4 to 18.9 ps after the top's flops at SS.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make top-a1-flat``), the A1 tile netlist and SPEF in
       every tile
     - func: setup +34.2 ps (SS), hold +5.7 ps (FF), +25.1 ps (SS); shift:
       hold +8.2 ps (FF)
   * - scan shift with the kit's models (``make top-a1-scan-shift``)
     - tile PASS (4 chains, 3,033 flops); top PASS (17 chains, 20,585 of
       20,585 scan flops measured, 731 s); the three spoiled A1 tile
       netlists rejected
   * - four-state (``make top-a1-four-state``)
     - the A1 RTL and the routed netlists of both levels: no output unknown
       after reset; the bad input rejected

Sign-off
--------

``make top-a1-signoff A1_TOP_SIGNOFF_ARGS=--record A1_SIGNOFF_JOBS=10`` on
this database had passed every check up to ``drc`` when the machine was
replaced, and its result was lost with the build folder. The A1 top was
judged again on the builds of run ``release-1.0``.
