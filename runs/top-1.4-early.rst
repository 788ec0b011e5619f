Run top-1.4-early: the top on the 1.4 tile, through global route
================================================================

The 1.3 top's RTL and flow, with its own spare cells (340 in 30 clusters)
and the 1.4 tile's views, were built from synthesis through global route
(``make build/tsa_top/6_1_grt.odb`` on commit a8b9248 at the pinned 12 threads, beside the
tile's sign-off runs and CI). This is an early look, and the top was not
routed or signed off. The floorplan did not yet have the pin clearance of
run record ``top-route-marker``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (run ``release-1.3``)
     - 1.4 early
   * - hold buffers at the clock tree, at global route
     - 2,299 and 1,044 (3,343)
     - 2,698 and 1,173 (3,871)
   * - hold endpoints found at global route
     - 1,198
     - 1,642
   * - setup at SS, global route (flow's view)
     - +5.4 ps
     - -18.2 ps (TNS -28.5 ps)
   * - hold at FF, global route (flow's view)
     - +10.7 ps
     - +13.4 ps
   * - global route wire length
     - 394,107 um
     - 393,354 um
   * - design area at placement
     - 71,752 um2
     - 70,984 um2
   * - global route stage time
     - 29 min
     - 78 min, beside CI

The worst setup paths at global route run from
``u_result_path.g_lane[0].u_queue.read_pointer[0]_reg`` to
``u_result_path.g_buffer[0].result_values[31]_reg`` (-18.2 ps) and
``[63]`` (-5.5 ps). Both targets of 1.4 for the top, no more hold buffers
than 3,343 and setup at least 0, are at risk from this build. The causes
were not traced: the 1.4 tile's clock arrival at its pins (233 ps against
230, port skew 9.3 ps against 17.6) and the narrower tile, which moves the
tiles in the floorplan, are the first things to read, and the spares'
clusters beside the result buffers the second.

Picture
-------

.. image:: pictures/tsa_top_1.4_early_place.png

The placed top of this run (``reports/4_place.png`` of the placement stage,
drawn by ``flow/common/picture.tcl``): the four tiles, the result buffers at
the east end, the keep-out between ``u_tile0`` and ``u_tile1``, and the top's
own cells, spares among them, in the spine and channels.
