quoin-vpu specification
=======================

quoin-vpu is the vector lane cluster of a 5G baseband SoC. Eight vector lanes
share sixteen memory banks through a crossbar, and each lane runs one complex
int16 multiply-accumulate per cycle. A host on the fabric link loads kernels
and data with configuration packets and starts the lanes either one by one
(decoupled mode) or all together from one broadcast program counter (lockstep
mode). The design is built in ASAP7 at 900 MHz as two hardened levels, and the
SoC places four clusters.

The ports, registers, instruction set and packet formats are specified in the
interface specification. This document gives the structure, the pipeline,
the clocking, the floorplan and the budgets, with the main sizes derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate
   * - Lane partition
     - ``vpu_lane``
     - ``u_lane0`` to ``u_lane7`` in ``vpu_cluster``
     - about 25,000 cells and three SRAMs
   * - Cluster top
     - ``vpu_cluster``
     - top
     - about 18,000 cells

``LANES`` sizes the cluster (6 to 8, planned 8). Banks number ``2*LANES`` and
requesters ``LANES + 1``, the DMA engine being the last. The lane is
hardened once and placed eight times, so every lane carries the same netlist
and timing.

Lane
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Access sequencer
     - ``lane_access_seq``
     - Four strided three-level address streams; issues a load only against
       a load-queue credit and a request-queue credit
   * - Execute sequencer
     - ``lane_execute_seq``
     - Pops operands, runs the datapath, pushes results
   * - Datapath
     - ``lane_datapath``
     - Four 16x16 Booth products in two stages, complex combine, four complex
       40-bit accumulators, round, shift and saturate
   * - Register file
     - ``lane_regfile``
     - 16 x 32 bits in flip-flops, one clock gate per register
   * - Load and store queues
     - ``lane_load_queue``, ``lane_store_queue``
     - 8 x 32 bits each
   * - Bank ports
     - ``lane_bank_port`` (two)
     - Input register, 256x32 SRAM (``vmem_sram``), output register
   * - Program store
     - ``lane_program_store``
     - 128x64 SRAM (``prog_sram``), fetch units, two 8-entry instruction
       queues, lockstep hold
   * - Configuration
     - ``lane_config``
     - Register map, lane status

Cluster top
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Request crossbar
     - ``xbar_request``, ``rr_arbiter``
     - A 6-entry request queue per requester, a round-robin arbiter per bank,
       44-bit select
   * - Read-data crossbar
     - ``xbar_response``
     - Per-bank grant pipeline, 16-to-1 select per requester
   * - Lockstep controller
     - ``lockstep_ctrl``
     - Broadcast program counter, hold
   * - Fabric link
     - ``link_if``, ``link_fifo``
     - Asynchronous 64-bit FIFOs each way, packet framing, width conversion
   * - Packet decoder
     - ``cfg_decoder``
     - Configuration and DMA packets, responses
   * - DMA
     - ``dma_engine``
     - The ninth requester, with outbound read credits
   * - Reset and status
     - ``reset_ctrl``, ``status_regs``
     - Reset synchronizers and distribution, top registers, status outputs

Memory access pipeline
----------------------

A load takes six cycles from the access sequencer's issue to the load-queue
write. The stages are listed in the interface specification's section on the
crossbar protocol. Two loops set the queue sizes.

The request-queue credit loop runs from issue (edge 0) through the queue
(1), the grant and the top's credit register (2), the lane's pin register
(3) and the lane's credit counter (4) to the next issue (5). A credit is
therefore busy for five cycles, and one request per cycle needs five entries.
The queue has six, which leaves one entry for a credit that returns a cycle
late.

The load-queue loop runs from issue (0) to the write (6), the pop (7) and the
next issue against the freed slot (8). It is exactly eight cycles, which is
why the load queue has eight slots and why no register may be added anywhere
on this path.

Arbitration and select resolve in one cycle at the spine centre, from
registered queue heads whose bank is decoded when the request is written, to
the lanes' bank input registers. The longest wire from the spine centre to a
bank port is half the spine, about 235 um.

Clocking and resets
-------------------

``clk`` enters on the west edge and runs as a trunk along the spine's centre
line, with taps at each lane's clock pin in the middle of its spine edge and
at the spine's register groups. The top balances its own registers to the
lanes' internal insertion delay, taken from the lane's timing views.
``link_clk`` stays local to the west end, where the link FIFOs and framing
sit. The two clocks are asynchronous, and every crossing is a two-stage
synchronizer or a Gray-coded FIFO pointer.

Each reset has a synchronizer in every domain that it acts on. The core reset
reaches every core register three edges after its synchronizer releases,
through two distribution registers, so the lanes and the top leave reset in
the same cycle. The minimum reset length of 17.8 ns covers the two
synchronizer stages of the slower clock (4.4 ns), the second domain's
synchronizer (4.4 ns) and the FIFO flush in both domains (two cycles of each
clock, 6.7 ns) with margin.

Floorplan
---------

Lane
~~~~

The lane holds about 3,500 um\ :sup:`2` of standard cells once it is routed,
clock tree and repair buffers included, and 1,063 um\ :sup:`2` of SRAM (two
8.36 x 42 um banks and one 16.72 x 21.6 um program store). The plan's first
estimate was 3,100 um\ :sup:`2` of cells, and the outline was corrected to
the routed figure. At 52% utilization the core needs 8,770 um\ :sup:`2`, and
the outline is 115.83 x 77.22 um at 1.5:1. The SRAMs stand along the north edge, away from the spine. The
banks sit at the west and east ends with their pin edges facing inward (the
west bank is mirrored, because every SRAM pin lies on its left edge), and the
program store stands between them. SRAM pins and spine ports therefore never
compete for edge tracks. Port registers, the queues and the access sequencer
sit along the south edge, the datapath and register file in the middle, and
the execute sequencer between the program store and the datapath.

Every lane port is on the south edge, in spine order from west to east:
``req_``, ``rsp_``, ``bank0_``, ``bank1_``, ``bc_``, ``cfg_`` and the rest,
with ``clk`` in the middle of the edge. The lane routes on M2 to M6. It has M1
and M2 rails, M5 and M6 straps, and its supply pins on M6.

Cluster
~~~~~~~

The cluster is 482.6 x 216.8 um. Four lanes and three 5.6 um channels make a
row of 480 um. The north row holds ``u_lane0`` to ``u_lane3`` west to east in
R0. The south row holds ``u_lane4`` to ``u_lane7`` in MX, so that every port
edge faces the spine and the pin order reads the same in both rows. The spine
between the rows is 60 um high. That height is set by its east-west wiring
and not by its cells: about 1,100 wires cross the spine centre, and 60 um
gives 1,250 M4 tracks and 937 M6 tracks, of which about half remain after
power straps and vias. The request queues, arbiters, crossbars and lockstep
controller form one block at the spine centre, so the longest
arbitration-to-bank wire is half the spine. The link interface, decoder, DMA,
reset and status logic sit at the spine's west end next to the cluster ports,
which all lie on the west edge in the fabric router's pin order. The cluster
routes on M2 to M7 and adds M7 straps over the whole die, with its supply
pins on M7.

Revision B0
-----------

The design is delivered in two revisions. A0 is the design described above.
B0 is a metal-only respin of A0 with two changes, one at the top and one in
the lane. Placement, the clock tree and every cell of A0 stay as they are.
Nothing is added, moved or resized, and only spare cells gain connections.
Every lane instance takes the same B0 lane master.

The A0 RTL stays frozen, so that the A0 database can always be rebuilt from
it. B0 is the A0 RTL with the patch eco/b0/rtl.patch applied to a copy. The
patch adds only the logic of the two changes below, and every A0 net and
register keeps its name, so that the change maps onto the kept nets and the
spare cells of the A0 layout.

DMA priority at the banks
~~~~~~~~~~~~~~~~~~~~~~~~~

A DMA loss is a cycle in which the DMA's request-queue head requests a bank
(its ``head_valid`` is 1) and no arbiter grants it. ``xbar_request`` counts
consecutive losses in a two-bit counter. Every cycle that is not a loss clears
the count: a cycle in which the DMA is granted, a cycle in which its queue is
empty, and reset. The fourth consecutive loss sets a force register, and in
the next cycle every other requester's ``head_valid`` is qualified off before
the bank decode. The DMA's head is then the only request at every arbiter, so
it is granted at its bank, and the count restarts from 0.

The heads held back in a forced cycle stay at the heads of their queues and
compete again in the next cycle. Nothing is lost, and the requests of each
requester are still granted in issue order. A held head is not a grant, so it
returns no credit in that cycle. Only the arbiter of the DMA's bank sees a
request in a forced cycle, and its pointer moves past the DMA to requester 0,
as after any DMA grant. Every other arbiter keeps its pointer.

The DMA's wait at a bank is therefore at most four cycles. When all eight
lanes hammer the bank that the DMA's head targets, the DMA loses at most four
times and is granted in the fifth cycle at the latest. On A0 round robin alone
bounds this wait at eight cycles. A forced cycle comes at least five cycles
after the one before it, so the lanes keep at least four cycles in five.

The forced grant costs the lanes some fairness. It sends the pointer of the
DMA's bank back to requester 0, so lanes below the DMA's turn can be served a
second time while a lane above it waits. A DMA packet walks consecutive words,
so the DMA reaches one bank again only after it has accessed every other
bank, and that happens at most once while one lane waits. A lane's head
therefore waits for at most 2 * ``LANES`` - 1 grants to other requesters at
its bank (15 at eight lanes): two rounds of the other lanes and the DMA once.
On A0 the figure is ``LANES`` (8).

Four losses and the forced cycle are five states, so the change takes three
flip-flops: the two-bit count and the force register. Its logic is about 20
gates: the loss decode from ``head_granted`` of the DMA, the count and force
updates, and one gate on each lane's ``head_valid`` net. The spare group
beside the DMA's arbitration holds four scan flip-flops and each bank arbiter
has two spare gates beside it. The gate on ``head_valid`` lies on the
arbitration path, for which A0 keeps the B0 reserve given under Budgets.

Store-queue stall
~~~~~~~~~~~~~~~~~

The execute sequencer reserves a store-queue entry when a result-producing
element enters the datapath, and it compares the words in the store queue
plus the results in flight with a stall level. On A0 the level is 8, which is
full. On B0 the sequencer stalls one entry earlier, when 7 entries are in use,
so the store queue never holds more than 7 words. The change is about 8 gates
beside the compare ``store_stall_level_reached`` in ``lane_execute_seq``.

One kernel limit holds for both revisions, the rule of the interface
specification, section Queue limits and valid kernels. A valid kernel
completes with a load queue of 8 entries and a store queue of 7, which is how
B0 runs it, so the software written against A0 runs unchanged on B0. A kernel
beyond the limit deadlocks on B0 with 8 words in the load queue and 7 results
in the store queue. A0 would run one more result-producing element ahead of
its STORE.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Core clock
     - 1.111 ns at SS, 0.63 V, 100 C, 5% OCV; uncertainty 33 ps setup, 8 ps
       hold; hold at SS and FF
   * - Link clock
     - 2.222 ns, asynchronous to the core clock
   * - Scan shift
     - 10 ns on both clocks
   * - Link ports
     - Input and output delay 0.89 ns on ``link_clk``
   * - Status outputs
     - Output delay 0.61 ns on ``clk``
   * - Lane ports
     - 30% of the period inside the lane (333 ps), 70% at the top (778 ps)
   * - Placed timing, first milestone
     - Worst slack no worse than -55 ps (5% of the period) at SS with scan,
       clock gates, OCV and uncertainty
   * - B0 reserve
     - At least 100 ps of setup slack at SS on the arbitration-and-select path
       and on the execute sequencer's store-queue stall path
   * - SLVT cells
     - At most 25% of the cells of each level
   * - Static IR drop
     - 1.5% in the lane and 1.5% at the top, 3% together; SRAM power for the
       analysis 2.5 mW per 256x32 and 3 mW per 128x64
   * - Spares
     - At least 2% of the routed instances of each level, mixed gates,
       muxes, buffers and scan flops
   * - Throughput
     - At least 0.98 complex MACs per lane per cycle over a 4,096-MAC kernel;
       at least ``LANES - 1`` granted accesses per cycle in unit-stride traffic

The cluster's throughput figures follow from the pipeline. A lane issues one
load per cycle as long as its credits return in time, which both loops above
allow. In unit-stride traffic every lane walks the banks one step per cycle,
so once the lanes stand on distinct banks they stay there, and only the
arbitration while they settle costs cycles.
