Run tile-mirroring: the tile's placement without optimize_mirroring
==================================================================

``optimize_mirroring`` visits its candidates in the order of a hash map keyed
by net address, so two runs of one input can mirror different cells. The top
has been built without it since run ``release-1.0``. We took it out of the
tile's detailed placement and clock tree stages as well.

The run started from the released tile's global placement (``4_1_global.odb``
of release 1.3, 1.0's RTL and synthesis) and ran ``4_place``, ``5_cts`` and
``6_1_grt`` at 4 threads with the two stage scripts changed. The released
build gives the figures before. Slacks are the flow's own (``reports/*.txt``,
SS and FF, flow mode).

.. list-table::
   :header-rows: 1

   * - figure
     - with mirroring (release 1.3)
     - without
   * - HPWL after detailed placement
     - 122,803 um
     - 124,511 um
   * - setup at SS, detailed placement (ideal clocks)
     - +64.6 ps
     - +64.9 ps
   * - HPWL after the tree's legalisation
     - 128,961 um
     - 131,044 um
   * - setup at SS, clock tree
     - +48.1 ps
     - +47.8 ps
   * - hold at FF, clock tree
     - +10.1 ps
     - +11.8 ps
   * - global route wire length
     - 197,906 um
     - 197,775 um
   * - setup at SS, global route
     - +12.3 ps
     - +14.6 ps
   * - hold at FF, global route
     - +12.0 ps
     - +12.0 ps

Mirroring shortened half-perimeter wire by 1.4 to 1.6%, but the routed wire
after global route is the same to within 0.1%, and setup and hold do not get
worse. The respun tile of release 1.4 is built without it. Detailed routing
was not run on this experiment.
