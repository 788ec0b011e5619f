Run top-cells: the top's cells by unit, before and after release 1.1
=====================================================================

Release 1.0 synthesized the top's own logic to 34,607 cells against a
ceiling of 28,000 (``cells`` in the top's limits). The flow's netlist is
flat, so this run first measured where the cells are, from a synthesis of the
frozen RTL (commit 43279a4) that keeps every module apart, and then measured
each change of release 1.1 with the flow's own flat synthesis.

How it was measured
-------------------

``make top-modules`` runs ``flow/common/synth_modules.tcl``, which maps the
same RTL with the same libraries, flop mapping and ABC script as the flow's
synthesis, but keeps every instance as a module of its own (read_slang
``--keep-hierarchy``). ``flow/common/module_cells.py`` adds up the kit cells
of every instance into the units of the specification. Nothing is optimized
across a module boundary, so the total lies above the flat count (35,962
against 34,607 at 1.0, 30,606 against 29,923 at 1.1). The flat figures are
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
mean. The top's clock tree stage now moves every register that hangs on a
net that also drives clock buffers to the nearest leaf of its tree
(``flow/top/cts.tcl``, SINGLE SINKS).

Release 1.1, change by change
-----------------------------

Each change was measured with the flow's flat synthesis of the whole top,
and the bench's fifteen items passed on the RTL after each one.

.. list-table::
   :header-rows: 1

   * - change
     - flat cells
     - flops
   * - release 1.0
     - 34,607
     - 8,457
   * - one two-entry fill store for all tiles, with the first strip from the
       bus; requantizer input registers dropped
     - 32,959
     - 6,553
   * - lane queues written from the drain pins; egress with one spare; clock
       gates on the pointer-written queues
     - 31,000
     - 6,297
   * - requantizer with one shift and a sticky bit; requantized beats written
       straight into the packing slots
     - 30,219
     - 6,017
   * - port, packing and egress registers held inverted; requantizer output
       mode-dependent in its low byte only
     - 28,919
     - 6,017
   * - split-K sum in one register; tracker gated; tile command fields held
       inverted
     - 27,794
     - 5,950
   * - for timing: requantizer input register restored, egress with two
       spares, response queue with hold muxes, fill store and port
       registers clocked without ``s_axis_tvalid``
     - 29,530
     - 6,512
   * - tile 0's participation bit of the FILL queue dropped (it equals the
       mask bit) and the owed bits made registers of each entry, so that
       signoff's rtl check pairs every register (commit 0f5a0e7)
     - 29,923
     - 6,511

Holding the entries of the lane queues, the shift table and the response
queue inverted as well was tried on the last step and gave 28,139. ABC put
the inverters back in front of the read muxes, so that change was not kept.

The requantizer's new form was proven equal to the old one by a SAT miter in
yosys over every value, shift and mode (two cycles from reset), and its own
assertion of exact rounding (the 33-bit sum shifted, saturated to INT8) was
proven over every value and shift (``sat -prove-asserts``). Both proofs were
seen to fail when the negative-tie term was removed from the rounding. These
were run by hand with yosys in a scratch folder and are not a make target.

The first form of the fill store assigned the entries of an unpacked array
from clocked blocks inside a generate loop. Simulation was right, but the
synthesized netlist had no flops for the store (578 in the router where
1,112 were due). Written as registers of each generate block and assigned to
the array, as the rest of the RTL does, they were kept; the counts above are
of that form.

Why the smallest form did not stand
-----------------------------------

The form of 27,794 cells was built as far as the clock tree stage, where
the flow's timing report (SS, placement parasitics) gave -226.9 ps and a
total of -68,766 ps, against +3.9 ps for release 1.0 at the same stage. An
OpenSTA session on that database grouped the failing paths:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_result_path.granted_index`` (shift table lookup)
     - packing slots, through the lane's shift and the requantizer
     - 256
     - -223
   * - the lanes' requantize flags
     - packing slots, through the requantizer's mode select
     - 128
     - -67
   * - ``m_axis_tready``
     - result buffer pointers, counts, output kinds and macro enable
     - 96
     - -206
   * - lane queue read pointers
     - requantized values
     - 20
     - -162
   * - ``s_axis_tvalid``
     - fill store and port clock gates, owed bits
     - 18
     - -122
   * - ``u_command.u_sequencer.tracker_read``
     - response queue clock gates
     - 16
     - -64

Two smaller groups, ``scan_en`` to the APB crossing registers (-52 ps, 11
endpoints) and the core reset's fan-out (-41 ps, 18 endpoints), were left to
the flow's repair, as in release 1.0. Each of the others was removed at its
cause: the requantizers take a registered beat and
shift again, the egress keeps ``m_axis_tready`` out of its grant with two
spare entries, the response queue keeps its hold muxes, and the fill store
and port registers are clocked whenever a beat may arrive, so that
``s_axis_tvalid`` reaches only data and flag inputs. That build was stopped
and the top rebuilt from synthesis (run ``top-1.1``).

The same form also failed the A1 held-fill run. Its fill rate was 1.000, but
in the first stall window inside the fill the egress had no beat for 4 of
the 64 stalled cycles. The run's commands (K = 8 on four tiles) make about
12 egress beats in 16 cycles, so the egress idles four cycles in sixteen,
and whether a stall begins in such a gap depends on the phase of the
results against the stall schedule. A probe of the bench showed the gap at
cycles 597 to 600 in that form, at 601 to 604 with the 1.0 RTL, where the
stall began at 598 with a beat waiting, and the form with the 1.0 command
unit or with the 1.0 result path each passed. With the requantizer input
register restored the run passes again. The case relies on that phase, which
we list as a weakness of the bench.

Release 1.1
-----------

::

    hierarchical synthesis of tsa_top: 30606 kit cells, 6527 flops, 186 clock gates, 5759 buffers and inverters

    unit                           cells   flops  gates  buf/inv
    fill router                     5247    1111      6      624
    ingress                          904     195      4      140
    command and sequencer           3930     764     15      810
    lane control and queues         4712    1468     48      760
    reduction and requantizer       6954     782     70     1303
    result path and FIFOs           4628    1344     36      964
    egress                          3996     789      3     1089
    APB                              217      66      4       63
    top and reset                     18       8      0        6

    unit                           cells   flops  gates  buf/inv
    fill router                     5748    1112      6      946
    ingress                          921     195      4      164
    command and sequencer           3927     764     15      814
    lane control and queues         4712    1468     48      760
    reduction and requantizer       6989     782     70     1326
    result path and FIFOs           4628    1344     36      964
    egress                          3996     789      3     1089
    APB                              217      66      4       63
    top and reset                     18       8      0        6

The flow's flat synthesis gives 29,923 cells (6,511 flops, 186 clock gates,
5,078 buffers and inverters), 1,923 over the goal of 28,000. The last change
removed four flops and renamed eight, and ABC mapped the rest 393 cells
larger; the mapping of this top moves by a few hundred cells with such
changes, as the inverted entries tried earlier showed. The goal stays
open in ``signoff/pending``. What limits it is data path that the ports
size: the fill ports' 512 bits with a five-way select each (about six cells
a bit as ABC maps it), the eight requantizers, the packing slots and first
words of the four result buffers, and the egress queue of three 259-bit
entries.

Release 1.3: attempts two and three
-----------------------------------

Two more attempts were made on the top's own logic, with the tile and the
bench of 1.2 unchanged.

- Attempt two (runs record ``result-buffer``) went after the structures that
  the ports do not size. The watermark could not go: a legal command stream
  keeps four lanes writing in the same cycles, the egress then grants one
  beat every two cycles, and a lane's buffer grows without bound. It stays,
  at 15 output tiles with a bound of 16, so the output-kind FIFO has 16
  entries instead of 32. Every other queue of the top has its depth derived
  (specification, Queue depths), and none could be smaller.
- Attempt three (runs record ``top-control``) moved the timing fixes of 1.1
  from data to control. The shift reaches the requantizers from the lane's
  shift register, so the requantizer input register goes, and the response
  queue's gates take enables from its own registers. The egress keeps its
  second spare: a registered copy of ``m_axis_tready`` cannot replace it,
  since the receiver may drop the ready in any cycle and the second word of
  a granted beat is on the macro's output for one cycle only.

.. list-table::
   :header-rows: 1

   * - form
     - flat cells
     - flops
   * - release 1.2
     - 29,923
     - 6,511
   * - attempt two alone
     - 29,337
     - 6,435
   * - attempt three alone
     - 28,512
     - 6,211
   * - both (release 1.3)
     - 27,946
     - 6,135

The form of both attempts meets the goal of at most 28,000 cells by 54. With
the modules apart it is 29,505 cells (``make top-modules``): the reduction
and requantizer lose 300 flops and the result path 76, and the command and
sequencer 741 cells with the response queue's muxes. Its build (runs record
``top-1.3``) met setup at the clock tree stage with +8.9 ps at SS, where the
27,794-cell form of 1.1 gave -226.9 ps.
