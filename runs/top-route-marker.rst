Run top-route-marker: the standing M5 marker at the pclk pin
============================================================

In run ``top-1.3`` the top's detailed route took 24 passes and 71 minutes
on 12 threads (74 minutes for the whole stage in ``reports/runtime.txt``). From the 6th pass on one M5 marker stood (two after the
25th), and only the 28th pass cleared it. The router's log gives the count
by layer and rule after each pass but no place, and its final report is
empty. Lines from ``logs/6_2_route.log``::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M5
    Metal Spacing        1
    ...
    [INFO DRT-0195] Start 27th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    ...
    [INFO DRT-0195] Start 28th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The passes from the 6th to the 28th took 252 s of the 71 minutes. Passes
0 to 3 took 65 minutes.

Finding the place
-----------------

We routed part of the top again in a scratch session on a copy of run
``top-1.3``'s global route (``6_1_grt.odb``), on 3 threads, with a DRC report
after every pass. The 3,322 nets whose global route touches the channel
between ``u_tile0`` and ``u_tile1`` (x 123.264 to 153.216 um, y 0 to
126 um) were routed. The other 30,790 nets lost their guides and were
marked special, so the router left them alone. The report of every pass
from the 1st to the 26th holds one or both of these, and the 27th pass
cleared them (pass 0 writes no report):

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:cmd_data[20] net:pclk
        bbox = (148.2000, 0.0000) - (148.2240, 0.3100) on Layer M5
    violation type: Metal Spacing
        srcs: net:cmd_data[21] net:pclk
        bbox = (148.2480, 0.0000) - (148.2720, 0.1310) on Layer M5

It sits on M5 at the south edge of the die, at x 148.2 um, between the port
``pclk`` and its neighbours ``cmd_data[20]`` and ``cmd_data[21]``. No cell
is involved. The ``pclk`` net drives only the root buffer ``clkbuf_0_pclk``,
about 3 um away. A picture of the place, saved from the scratch session
after pass 2 (M5 only, ``pclk`` highlighted), shows the 0.4 um ``pclk`` pin
with the two command pins one track either side, and their access wires
running north beside it on M5 (to 0.31 and 0.17 um).

The cause
---------

``flow/top/floorplan.tcl`` places ``clk`` and ``pclk`` with ``place_pin``,
``pclk`` at the keep-out's east edge (track x 148.236 um), and then
``place_pins`` fills the south edge with the command, APB, reset and scan
pins two tracks apart. It takes the ``pclk`` track as used but keeps no
distance from it, so it put ``cmd_data[20]`` at 148.188 um and
``cmd_data[21]`` at 148.284 um, and ``presetn`` on M7 just beside them.

The gap on M5 is 0.024 um, which is the kit's M5 spacing. The ``pclk`` net,
however, carries the clock tree's non-default rule ``CTS_NDR_2`` (M5 width
0.024 um, spacing 0.048 um), and the router holds the pin to that spacing
as well. Any access of the two command pins that runs north on M5 beside
the pin is then a marker. The router is clean only when both leave their
pins on M4 within the pins' own 0.084 um, which it found late.

We checked the rule in the same scratch route with the rule cleared from
``pclk`` (as a diagnosis, not as a fix). No report named the ``pclk`` net,
the M5 spacing count of pass 0 fell from 20 to 18, and the route was clean
after 4 passes. On the state after pass 2 of the first scratch route,
``drt::check_drc`` over the same box reports nothing, so the marker is seen
only while routing.

The fix
-------

In ``flow/top/floorplan.tcl`` (lines 162 to 178) the ``pclk`` position gets
a name (``pclk_x``), and ``place_pins`` now excludes 0.5 um of the south
edge on either side of ``clk`` and of ``pclk``. No rule, limit or pin layer
changes. From run ``top-1.3``'s netlist the floorplan stage now gives:

- ``pclk``'s nearest pins at 0.528 um (``cmd_data[16]`` and ``[17]``), and
  ``clk``'s at 5.23 um, as before;
- 78 of the 723 pins moved, all on the south edge between x 143.6 and
  152.2 um, by up to 7.8 um (10 change layer between M5 and M7);
- the same span of south pins (124.272 to 152.232 um), the same floorplan
  report, and an I/O half-perimeter wire length of 116,814 um against
  116,749.

The floorplan stage without the change gives the pins of run ``top-1.3``
exactly.

Before and after
----------------

The same scratch route, with the 78 pins moved to their new places in the
copy of ``6_1_grt.odb``. Their nets were routed globally again on their own
(the other nets held), and the same 3,322 nets were routed in detail, on
3 threads. Times are the router's elapsed time for detailed route alone.

.. list-table::
   :header-rows: 1

   * - scratch route
     - passes
     - markers after passes 0, 1, 2, 3
     - passes with a ``pclk`` marker
     - final markers
     - detailed route
   * - pins of run ``top-1.3``
     - 22
     - 1,046, 141, 65, 2
     - every report but the last
     - 0
     - 55 min 6 s
   * - pins of the fixed floorplan
     - 6
     - 1,145, 120, 52, 3
     - none in any report
     - 0
     - 53 min 9 s
   * - pins of run ``top-1.3``, ``pclk`` rule cleared (stopped after pass 3)
     - 4
     - 1,046, 126, 55, 0
     - none in any report
     - 0
     - 40 min 21 s

After the fix, the three markers of passes 3 and 4 were M2 end-of-line
keep-outs between ``_16112_`` and ``_22464_`` at (142.0, 104.1) um, which the
5th pass cleared. That pass alone took 9 min 45 s, so the fix saved passes
here but not time. The moved nets' fresh global routes did not see the
other nets, which may explain the higher count of the first pass.

Not run
-------

- The top was not built again from the floorplan. Placement, clock tree and
  global route will differ with the moved pins, and the figures above come
  from run ``top-1.3``'s placement. A full top build is needed to confirm
  the pass count and time on the whole die.
- Port budgets and skew at the 78 moved ports (command, reset and scan)
  were not timed. They are checked by sign-off on the next build.
- The floorplan check of the flow was not run on the new floorplan, since
  it needs a placed database.

On the whole top the marker cost about 4 minutes at 12 threads, so the fix
will not shorten detailed route much. Passes 0 to 2 take most of its time.
The fix does remove a marker that the router cleared only in its last pass.
``clk`` has no non-default rule in this build, and its clearance is a
precaution. The keep-out's obstruction edge (x 148.228 um) also cuts the
``pclk`` track, 56 um north of the pin. That is harmless because the net
leaves the pin on M4 within 0.6 um.

Pictures
--------

.. image:: pictures/top_route_marker_before.png

.. image:: pictures/top_route_marker_after.png

The south edge at ``pclk`` in the scratch routes of the channel, drawn in an
offscreen OpenROAD session: before, with run top-1.3's pins (the marker box
at the top of the ``pclk`` pin, M5 wires of ``cmd_data[20]`` and ``[21]`` one
track either side), and after, with the floorplan's 0.5 um clearance.
