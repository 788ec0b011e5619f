Run top-cells: the top's cells by unit, before and after release 1.1
=====================================================================

Release 1.0 synthesized the top's own logic to 34,607 cells against a
ceiling of 28,000 (``cells`` in the top's limits). The flow's netlist is
flat, so this run measured where the cells are, from a synthesis of the
frozen RTL (commit 43279a4) that keeps every module apart.

How it was measured
-------------------

``make top-modules`` runs ``flow/common/synth_modules.tcl``, which maps the
same RTL with the same libraries, flop mapping and ABC script as the flow's
synthesis, but keeps every instance as a module of its own (read_slang
``--keep-hierarchy``). ``flow/common/module_cells.py`` adds up the kit cells
of every instance into the units of the specification. Nothing is optimized
across a module boundary, so the total lies above the flat count (35,962
against 34,607). The flat figures are
``build/tsa_top/reports/1_synth_cells.txt`` of ``make top-synth``.

Release 1.0
-----------

::

    hierarchical synthesis of tsa_top: 35962 kit cells, 8473 flops, 152 clock gates, 7529 buffers and inverters

    unit                           cells   flops  gates  buf/inv
    fill router                     7036    2716     12     1455
    ingress                         1367     197      0      211
    command and sequencer           4155     767      7      850
    lane control and queues         5732    1460     16      972
    reduction and requantizer       8395    1126     74     1754
    result path and FIFOs           5056    1344     36     1396
    egress                          3986     789      3      822
    APB                              217      66      4       63
    top and reset                     18       8      0        6

What the large structures of 1.0 held:

- Fill router, 2,716 flops. Each tile had two beat entries of 267 bits and a
  port register of 140. The tiles' pins need the port registers (560 flops).
  The two rates that the router must carry, scatter at one beat per cycle in
  A0 and broadcast at one strip per cycle per tile in A1, need two beats in
  flight in all (derived in the specification, Fill router). The other six
  entries, 1,602 flops, were copies: a broadcast beat was held once per target.
- Lane queues, 1,060 flops. An input register and three shifting entries per
  lane, four slots of 65 bits. The registered ``drain_ready`` loop needs all
  four (specification, Result path), so they stay. Their shift muxes do not.
- Requantizer lanes, 580 flops. An input register (74 per lane) and the
  requantizers' result register (69 per lane), both staging in front of the
  packing slots, which hold the word anyway.
- Split-K stage, 138 flops. Two 64-bit partial sums of lane 0 and the beat's
  fields. One register is needed to split the reduction from the
  requantizer. The second partial sum is staging.
- Result buffers, 1,344 flops. Packing slots (128 per lane) and the held first
  word (128 per lane) are needed, the first to build a 128-bit word from
  64-bit beats and the second so that the egress can send any buffer's beat
  in the cycle after its grant. The output-kind queue (32 per lane) tells the
  egress where each output ends.
- Egress, 789 flops. The output register and two spare entries of 259 bits.
  With ``m_axis_tready`` counted in the grant, the output register and one
  spare carry one beat per cycle.

Where the hold buffers of 1.0 sit
---------------------------------

The routed top of run ``release-1.0b`` has 3,601 hold buffers of 40,263
placed cells: 2,374 from the clock tree stage, 1,222 from global route and 5
from the ECO. Each is counted with the worst hold path at FF through it.

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - detail
   * - top input ports
     - 1,845
     - ``s_axis_tdata`` 1,295, all into the fill router's beat entries (4 to
       7 a bit), ``cmd_data`` 465, APB 61, others 24
   * - scan paths
     - 906
     - every unit
   * - result buffer inputs
     - 531
     - ``wd_in`` 458, ``addr_in`` 73
   * - tile ``drain_data`` into the lane queues
     - 173
     -
   * - register to register
     - 146
     - mostly the result buffers' packing and the sequencer
   * - tile input pins
     - 0
     -

The input ports' minimum delay is 0 against a clock that reaches the
registers about 450 ps after the port, so every path from an input port
needs about that much delay at FF.

Port skew on ``clk`` in 1.0
---------------------------

Sign-off gave 36.6 ps at SS, from ``g_tile[2].entry_data[315]`` of the fill
router, 414.8 ps against a mean of 451.4 ps. The clock tree builder had left
that register as a cluster of one sink, and a cluster of one gets no leaf
buffer (TritonCTS ``HTreeBuilder::preSinkClustering``, read in the public
source). It hung on the tree's level-1 net, with 12 cells from the port where
its 266 neighbours have 13, and a leaf of its own tree stood 4.1 um away. The
only other register on a branch net was ``tile_reset_n[3]``, not a port
register. Without the outlier the worst port register was 23.4 ps from the
mean.

