Design review
=============

Before design work the plan was worked through concrete cases drawn from
the requirements and the plan alone, and each case that showed a fault is a
row here. A second pass over the plan added the cases S1 to S5. Rows F1 to F5
are faults found while the design was built, rows P1 to P7 are faults
that the first full pass through layout and sign-off showed, and row P8 is
one that the routed runs after it showed. Each row gives
the failing case, its severity, the fix and the test or run that covers it. A
test named here exists in the benches. Where a fix still waits for a later
step, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lockstep hold was raised at three free instruction-queue entries,
       while five words can still be in flight, so a lane stalled by a bank
       conflict loses two words.
     - high
     - Hold while fewer than five entries are free. The five stages are
       counted in the interface specification's section Lockstep.
     - Assertion ``push_not_full`` in ``lane_program_store``; cluster bench
       cases ``lockstep``, ``lockstep_wrap`` and ``lockstep_twice``; lane bench
       run ``hold``.
   * - R2
     - With ``link_tx_ready`` held low during a 64-word DMA read, read data
       still in the crossbar finds no room and is lost.
     - high
     - A DMA read issues only against a credit for one word of an 8-word
       outbound buffer, returned when the word enters the link path.
     - Cluster bench run ``dma_backpressure``.
   * - R3
     - ``rst_n`` alone in the middle of a packet moved the packet boundary, so
       payload was decoded as headers.
     - high
     - Packet framing in the link domain on ``link_rst_n`` only; the rest of
       a cut inbound packet is discarded and a cut outbound packet is closed
       with abort words.
     - Cluster bench run ``resets`` (``rst_n`` in every beat of an inbound and
       an outbound packet, then a clean packet); unit bench ``link_if_tb``
       (300 resets a seed).
   * - R4
     - ``link_rst_n`` alone left DMA accesses in the crossbar while the DMA
       restarted with full credits and tag 0.
     - high
     - DMA credits, tags and outstanding count reset by ``rst_n`` only; the
       DMA drains and drops its responses, and ``link_rx_ready`` stays low
       until the drain ends.
     - Cluster bench run ``resets``: ``link_rst_n`` with DMA reads queued
       under conflict, then a checked DMA read.
   * - R5
     - The B0 change on the arbitration path would miss 900 MHz if A0 closed
       that path with little slack.
     - high
     - A0 keeps 100 ps of setup slack on the arbitration path and on the
       store-queue stall path; spare gates are placed beside them.
     - Placed and routed timing reports of both paths (runs/).
   * - R6
     - 500 spares over 25,500 instances is 1.96%, below the 2% target.
     - high
     - At least 2% of the routed instance count, counted on the final
       database; 2.5% of the estimate is planned.
     - Spare count on the routed database of each level (a later step).
   * - R7
     - Four request-queue entries sustain one request per cycle only with a
       credit bypass, and one more register drops the rate to 0.8.
     - medium
     - Six entries, with the five-cycle credit loop stated.
     - ``FIGURE access_rate`` of the cluster workload (7.964); unit bench
       ``xbar_tb`` (one request per requester per cycle without conflicts).
   * - R8
     - The program store has no write mask, so writing one half of a word
       overwrote the other half.
     - medium
     - Either half is held with its word address, and the full word is
       written when the other half of the same word arrives.
     - Cluster bench case ``program_pairing``; lane bench case
       ``lane_pairing`` (both orders, read back).
   * - R9
     - At six lanes, bank = address bits 3:0 reaches banks that do not exist.
     - medium
     - Bank = address modulo ``2*LANES``; requesters carry bank and row
       separately with split strides.
     - ``tests/test_model.py`` at 6 and 8 lanes; benches at the built
       ``LANES``.
   * - R10
     - The locked cell counts were read as the size bar, while the size check
       allows 1.5 times them.
     - none
     - The locked counts are a ceiling; the planned size follows the first
       synthesis.
     - Cell counts of the first synthesis in runs/ (lane 21,456, top
       27,841).
   * - S1
     - A lane started after a DMA write could read old data, because the start
       bypasses the crossbar while the DMA's writes still wait behind other
       lanes. A DMA read could also overtake a lane's queued stores.
     - high
     - A configuration packet starts only after every earlier DMA write has
       been granted, the DMA write's response follows its last grant, and
       ``lane_busy`` stays 1 until every request-queue credit has returned.
     - Cluster bench case ``order_dma_then_start``; the workload reads the
       lanes' stores back by DMA after they are idle.
   * - S2
     - ``link_rst_n`` alone lost DMA read credits for dropped words and left
       the decoder in the middle of a packet.
     - high
     - The synchronized link reset aborts the decoder's packet, clears the
       converters and the outbound buffer, and returns a credit for each
       dropped word; ``link_rx_ready`` stays low until the drain ends.
       Inbound FIFO words carry a first-beat mark.
     - Cluster bench run ``resets``; unit bench ``cfg_decoder_tb`` (link
       reset during a DMA read, then a clean read).
   * - S3
     - Asynchronous assertion of ``rst_n`` could drop ``link_rx_ready`` just
       before a ``link_clk`` edge, so the router and the framing counter
       disagreed on a beat.
     - high
     - A reset that acts on a running domain is synchronized there for
       assertion as well as release; ``link_rx_ready`` and ``link_tx_valid``
       come from ``link_clk`` registers, and an offered beat stays offered.
     - Cluster bench run ``resets``, with ``rst_n`` asserted in each phase of
       a ``link_clk`` cycle.
   * - S4
     - A LOAD 32 followed by STORE 32 deadlocks, because 16 results fill the
       load and store queues before the STORE is reached; B0 lowers the
       limit to 15.
     - high
     - One limit for both revisions, given in the interface specification's
       section Queue limits and valid kernels. A valid kernel completes with
       a load queue of 8 and a store queue of 7, and the reference model
       rejects other kernels.
     - Model tests of the rule and of each revision's stall level; bench
       cases ``deadlock_limit`` and ``lane_deadlock_limit`` (15
       result-producing loads) on both revisions; lane bench run
       ``store_limit`` from eco/b0/bench.patch, where 16 results ahead
       deadlock with 7 in the store queue on B0 and A0 takes 8
       (``make function-lane-b0-on-a0``).
   * - S5
     - Blocking the DMA's competitors at sixteen arbiters needs 128 gates,
       far more than the planned spares, unless each requester has one net
       that qualifies all of its bank requests.
     - high
     - Each requester's queue head is qualified by its own head-valid net
       before the bank decode; spare gates go beside those nets.
     - ``head_valid`` nets kept through synthesis in ``xbar_request``; spare
       gates beside each of them and each bank arbiter (cluster-place-3). The
       B0 patch eco/b0/rtl.patch holds the lanes through those nets alone,
       and unit bench ``xbar_tb`` and cluster bench run ``dma_wait`` check it
       on B0, where A0 waits 6 cycles (``make function-cluster-b0-on-a0``).
       The B0 metal-only script is not built yet.
   * - F1
     - Asserting the top's reset distribution stages with the pin clears the
       core half of a link FIFO before the link half has seen the reset, so
       the link half reads a pointer that moves backwards.
     - high
     - The top's distribution stays synchronous, and the specification states
       the flush order.
     - Unit bench ``link_if_tb``, whose FIFO assertions failed on that
       version.
   * - F2
     - With the lane's reset pin gated straight into its logic, the lane's
       timing model asks for ``rst_n`` 663 ps before the edge, which leaves
       the top 415 ps.
     - medium
     - The lane's reset register alone drives the lane's logic.
     - Cluster placement timing (cluster-place-1).
   * - F3
     - Synthesis that may choose SLVT maps about 30% of the cells to it, over
       the 25% limit.
     - medium
     - Both levels synthesize with LVT and RVT only; repair may add SLVT.
     - SLVT share in the placement check of each level.
   * - F4
     - The reference model did not rewind the streams at a lockstep start,
       so two lockstep runs in a row disagreed with the RTL.
     - medium
     - The model rewinds every stream when ``bc_lockstep`` rises, as the
       specification says.
     - Cluster bench case ``lockstep_twice``; model test of the rewind.
   * - F5
     - A read count of up to 4,096 words does not fit the 8-bit response
       length.
     - low
     - Reads over 510 words are a bad format.
     - Cluster bench case ``bad_packets``.
   * - P1
     - With every bank select and the response select at the spine centre,
       the crossbar block is both the wiring hub of the top and the
       one-cycle arbitration path. Run cluster-route-4 left all 1,353
       routing markers, the 29 LVS shorts and the 139 slew misses there, and
       the path lost about 122 ps of setup between global and detailed
       routing.
     - high
     - Each lane's two bank selects and its response select stand in a band
       in front of its port edge. Only the queues, the arbiters and the
       lockstep controller stay at the centre, so the registered queue heads
       and bank read data cross the spine in the first part of the cycle and
       only the grants run on the arbitration path.
     - Placement trial xbar1 (setup before repair +84.6 ps against
       -84.5 ps). Run cluster-route-5: 322 routing markers against 1,353, 4
       LVS shorts against 29, one slew miss against 139, and setup +71.3 ps
       against -21.7 ps. The markers left stood in the bands of u_lane2 and
       u_lane6 and at the centre, and row P8 gives their cause. Run
       cluster-route-6: 25 markers and 3 LVS shorts. Run cluster-route-7: no
       marker, LVS clean and drc passed after the routed ECO stage, and
       ``signoff run --record`` passed every group in one run. Closed.
   * - P2
     - A hold margin of 15 ps took 4,793 hold buffers, because hold fell by
       up to 18 ps between global routes and sign-off. Most of that loss is
       the clock trunk's coupling to the crossbar's wiring, which the
       global-route estimate does not see: two branches with the same route
       read 10.9 and 22.7 fF extracted. In trial xbar2, 4,526 of the tree's
       4,698 hold buffers ended on scan inputs, where one short wire joins
       two flops of a chain.
     - medium
     - The trunk's nets get double spacing. Functional paths keep the 15 ps
       margin, and scan paths are repaired on their own to 8 ps, which
       covers their measured loss for 99.9% of the paths near the margin.
       The margins are to be set again from the loss that a routed run with
       the spaced trunk shows.
     - Trial xbar4 on xbar2's placement: 3,806 hold buffers in all against
       4,896, with hold on global routes at 8.0 ps at FF on scan paths and
       the reserve kept. Run cluster-route-6: 3,764 hold buffers (3,606 at
       the tree and 158 on global routes), and hold at FF +3.7 ps after
       extraction, against +8.0 ps on global routes.
   * - P3
     - The lane's views read the arbitration path 38.7 ps better than flat
       timing, because write_timing_model timed the lane's input checks at no
       transition and without the derates.
     - high
     - The views' input checks are derated tables over clock and data
       transition, with a 2 ps guard.
     - Trial of the new views on cluster-route-4 (-59.1 ps against flat
       -60.4 ps without the guard). Run cluster-route-5 signed off its
       timing with them.
   * - P4
     - The lanes' registers see 567.7 ps of clock insertion at SS, and the
       5% derate on the part that launch and capture don't share costs every
       top-to-lane path. On the worst flat path of cluster-route-4 the launch
       and capture clocks part at the trunk's root. The launch then runs
       397 ps through the west branch, a delay stage and a tap tree to
       ``head_valid[0]``, and the capture 148 ps to the pin of ``u_lane7``
       and 198 ps inside it. The derates cost about 37 ps there, after the
       23.1 ps that CRPR gives back.
     - medium
     - Open. The lane's own tree, where the tree builder added two delay
       buffers at the clock pin, sets the insertion that the top's registers
       are balanced to, so shortening it pays twice. A change to the lane
       reruns its sign-off.
     - Pending.
   * - P5
     - The B0 reserve on the arbitration path is kept by the flow's repair
       target but not proved by a trial of the B0 change.
     - high
     - The lane's change was tried on the routed A0 lane (lane-b0-eco-1
       and lane-b0-eco-2). Two spares beside the stall logic served, and
       the stall path keeps +290.2 ps. The top's change, tried on
       cluster-route-5 (cluster-b0-eco-1), needs two spares on every lane's
       request path, because the head_valid registers give only QN, and four
       copies of the force register. It left setup at -30.0 ps. The fix is
       a spare NAND2 and NOR2 of drive x2 beside every head_valid register,
       and a spare flop with its own next-state gate beside each pair of
       lanes' arbiters, placed by A0's spare script. A0 now places an SLVT
       OR2x2, NAND2x2 and NOR2x2 beside each head_valid register, and a
       force flop with a NAND3, a NOR2x2 and a BUFx4 beside each pair of
       lanes, so that each lane's request takes one OR2 and each force copy
       its own next-state NAND3.
     - Run cluster-b0-eco-1 for the finding. On the placed cluster of run
       cluster-route-7 the top's B0 patch, mapped onto the new spares,
       costs 16.4 ps on the arbitration path (+130.0 to +113.6 ps on
       Steiner estimates), against about 100 ps in cluster-b0-eco-1.
       Routed on cluster-route-7 (cluster-b0-eco-2), the patch keeps setup
       at +36.0 ps at SS and costs 39.1 ps on the arbitration path. With a
       reset tap for each force copy and the held route in rounds
       (cluster-b0-eco-5), every B0 sign-off group passes but routing and
       drc, setup is +35.0 ps at SS and +35.8 ps flat, and 850 spares
       (2.20%) stay free. The spares suffice. The held route's 19
       corner-spacing misses came from holding the A0 wiring as special
       shapes, against which the router checked no corner spacing. Held as
       FIXED nets (cluster-b0-eco-7), the B0 cluster routed with no marker
       that A0 lacks and passed sign-off, with the same 850 spares free.
       Closed.
   * - P6
     - A clean ``make signoff`` takes about seven hours, most of it in the
       cluster's detailed routing (2 h 44 min for eleven passes).
     - medium
     - Routing that converges, after P1 and P8. Cluster-route-6 ran from
       synthesis to GDS in 3 h 12 min on seven threads, 2 h 6 min of it in
       detailed routing, beside another run.
     - Run signoff-clean-1 signed off the A0 lane and cluster with
       ``make signoff`` from an empty build folder in 4 h 18 min, 38 minutes
       of it a second build of the cluster's ECO stage that a stamp now
       prevents. Its detailed routing took 76 minutes on an unshared
       machine, the last pass 29.3 of them in the tile where the straps at
       x = 316 to 317 um cross the response select band. Run
       cluster-stacks-2 left those stacks out of the bands and routed clean
       after pass 9. Run cluster-b0-eco-7 built and signed off both B0
       levels on that A0 build, the B0 cluster's held route in two rounds
       of 14 minutes. Pending until one ``make signoff`` of both revisions
       has ended within the limit.
   * - P7
     - The crossing list has not run in a full sign-off, one spare clock pin
       reads 61.2 ps of slew at TT, and slew misses remain after routing.
     - low
     - The routed ECO stage repairs slew and load and moves spare flops on
       long clock wires to a buffer of their own.
     - Crossings passed in the full run of cluster-route-5. In the full
       sign-off of cluster-route-7 crossings passed (8 of 8), no pin missed
       the slew or capacitance limit in any corner, and the worst clock pin
       read 43.2 ps at TT against 60 ps. Closed.
   * - P8
     - The spine's supply grid joined each M2 rail to each M7 strap with a
       seven-cut via stack, which put a 0.51 um pad on M3 to M6 at every
       rail under every strap. Each strap was then a wall of 14 M3 tracks,
       and 283 of cluster-route-5's 322 markers were M3 signal wires that
       crossed those pads in the bands and at the centre.
     - high
     - The stacks have two cuts (``-max_columns 2`` in the cluster's grid),
       which leaves pads of about three M3 tracks. The spine's worst drop
       rises from about 3.6 to 4.4 mV, below the lanes' 8.7 mV.
     - Run cluster-route-6: 25 markers after eleven passes against 322,
       and 63 in its control pdnA, whose setup repair aimed at 100 ps.
       Static IR drop 1.24% on VDD, as before. The routed ECO stage left 3
       markers, M3 wires across two-cut VSS pads, and routing those nets
       anew from their guides put one back on the same pad. The ECO stage
       now drops the stack under each such short, and on cluster-route-6
       routing and lvs then passed with IR drop unchanged
       (cluster-stacks-1).
