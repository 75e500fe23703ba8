cluster-xbar: crossbar selects in front of the lanes
===================================================

These trials rearranged the crossbar on the floorplan of cluster-route-4.
In that run every bank select and the response select stood in one region of
about 117 um at the spine centre, together with the request queues and the
arbiters. The block was both the top's wiring hub and its one-cycle
arbitration path, and it held all 1,353 routing markers, the 29 LVS shorts
and the 139 slew misses of the run. The map of routing demand on its global
routes (runs/cluster-route-4_routing.png) shows tiles at up to 143% of the
free tracks there, while the rest of the spine stays under 40%.

What changed
------------

``flow/cluster/regions.tcl`` now traces, for each lane, the cells that serve
only that lane's bank and rsp pins: the nine-way selects of its two banks and
the sixteen-way select of its response, with the response registers and the
select pipeline registers of its requester. About 1,000 cells of 139 um2 a
lane qualify. They go into a band along the lane's port edge, across the
span of its bank and rsp pins. The DMA's response select (577 cells) joins
the west region. The queues, the arbiters and the lockstep controller stay
at the centre, in a region of 76 um instead of 117 um. The queue heads' data
and the bank read data are registered, so they cross the spine in the first
part of the cycle, and only the grants run on the arbitration path.

The trials also carry the other fixes of this round. The trunk's nets have
double spacing (``flow/cluster/clock_trunk.tcl``), and from trial xbar2 on
the lane's views give derated input checks over transition
(``flow/lane/write_views.tcl``).

The first trial had each band fill its half of the spine. Global placement
then diverged (GPL-0305) after 3,420 iterations in the bands of u_lane1 and
u_lane5, whose overflow stayed at 0.15 while the penalty grew without bound.
Bands sized to their cells at the region density placed cleanly.

Placement and global routing
----------------------------

Setup before placement repair is the clearest gain. With the selects at the
centre, repair started from -84.5 ps on 572 endpoints under the 100 ps
reserve. In front of the lanes it starts from +84.6 ps on 18 endpoints::

    xbar1:   0* | ... |   84.555 |     -222.0 |        0.0 |     18 | u_lane4/bank1_wdata[31]
    route-4: 0* | ... |  -84.499 |     -732.4 |    -7216.1 |    572 | u_lane3/bank1_wdata[6]

Global routing had no overflow in either trial, and the repair on global
routes kept the reserve in its first round, against the second round in
cluster-route-4. The total demand rose from 21.1% to 32.8% of the routing
resources, because the queue heads' data and the bank read data now run the
length of the spine to reach every band.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-4
     - xbar1
     - xbar2
     - xbar3
   * - Select regions
     - at the centre
     - bands at 0.45
     - bands at 0.45
     - bands at 0.25
   * - Lane views
     - scalar checks
     - scalar checks
     - derated tables
     - derated tables
   * - Setup before placement repair (ps)
     - -84.5 (572 under 100)
     - +84.6 (18 under 100)
     - +89.3 (10 under 100)
     - +75.4 (84 under 100)
   * - Setup after placement repair (ps)
     - +100.5
     - +100.7
     - +108.5
     - +105.1
   * - Hold buffers at the tree, on global routes
     - 4,793, 299
     - 4,752, 166
     - 4,717, 179
     - 4,744, 215
   * - Global route demand, overflow
     - 21.10%, 0
     - 32.78%, 0
     - 32.77%, 0
     - 30.36%, 0
   * - Setup on global routes, first round (ps)
     - +63.6
     - +104.4
     - +106.5
     - +100.7
   * - Hold on global routes, SS and FF (ps)
     - 24.4, 15.0
     - 36.2, 15.0
     - 33.6, 14.7
     - 37.4, 15.0
   * - Mean demand of the centre tiles (x 180 to 300 um)
     - 86.5% (885 of 1,431 tiles at 80% or more)
     - 74.5% (542 tiles)
     - 74.6% (542 tiles)
     - 74.7% (533 tiles)
   * - Markers after the first detailed routing pass
     - 36,397
     - 35,209
     - 34,878
     - not routed
   * - Markers after the second pass
     - 19,361
     - stopped
     - 11,957
     - not routed

The maps of trial xbar1 (runs/cluster-xbar-1_routing.png and
runs/cluster-xbar-1_density.png) show where the demand went. The centre is
cooler, but the bands in front of the lanes are now the hottest tiles,
because their AND-OR trees have many inputs each and the bands were filled to
0.45 like the other regions. Trial xbar3 sized the bands for 0.25, which
made them 9.6 to 19.4 um deep instead of 5.3 to 10.8 um. The total demand
fell from 32.8% to 30.4%, but the placer still packed the selects within
their deeper bands, and the hottest tiles stayed there
(runs/cluster-xbar-3_routing.png). The centre did not change.

Detailed routing
----------------

The first detailed routing pass of xbar1, on eight threads, took 28.7 minutes
and ended with 35,209 markers against 36,397 in cluster-route-4, most of
them end-of-line keep-outs on M2 and shorts on M2 and M3::

    [INFO DRT-0199]   Number of violations = 35209.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   2435     89   3884    118    826    147    568    166    677      3      5
    eolKeepOut           0   6702      0   1405      0   2134      0   1245      0    557      0      3

The first pass alone does not tell whether the rearrangement converges
faster, so xbar1 was stopped after it and xbar2 routes in full (its record
is cluster-route-5). Trial xbar3 was not routed, for want of cores beside
xbar2 and the ECO trial. The passes of xbar2 against cluster-route-4, on
eight threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - cluster-route-4 markers
     - xbar2 markers
     - xbar2 minutes
   * - 0
     - 36,397
     - 34,878
     - 27.8
   * - 1
     - 19,361
     - 11,957
     - 22.4
   * - 2
     - 18,458
     - 11,217
     - 18.4
   * - 3
     - 7,441
     - 3,206
     - 14.5
   * - 4
     - 5,002
     - 1,711
     -
   * - 5
     - 3,610
     - 1,076
     -

The router's report after pass 5 places the markers that remain. Of 1,076,
495 lie between x = 280 and 320 um, in the bands of u_lane2 and u_lane6,
which the centre region had cut to 42 um, and 271 in the centre. By height,
436 lie within 10 um of the south lanes' port edge and 353 of the north
lanes', so the bands' wires meet the lanes' pins there. M3 holds 725 of
them and M2 268, mostly shorts (673) and end-of-line keep-outs (236)::

    violation type: Lef58SpacingEndOfLine
        srcs: net:u_xbar_response/_4141_
        bbox = (318.6410, 83.5380) - (318.6670, 83.5560) on Layer M2

The next arrangement should keep a channel between each band and its lane's
pins, and give the bands of u_lane2 and u_lane6 the width of their pins.

Hold repair by path kind
------------------------

In xbar2, 4,526 of the tree's 4,698 hold buffers ended on a scan input.
Trial xbar4 took xbar2's placement through the tree and global routing
again with scan paths repaired on their own to 8 ps and functional paths to
15 ps (``flow/cluster/hold_repair.tcl``). Holding scan_en at 0 by case
analysis did not take the SI checks away, so the functional repair sets the
scan inputs' hold paths false instead::

    Hold repair: functional paths to 15 ps
    [INFO RSZ-0032] Inserted 204 hold buffers.
    Hold repair: scan paths to 8 ps
    [INFO RSZ-0032] Inserted 3420 hold buffers.
    Timing summary: slow setup 100.2 ps, hold 20.3 ps
    Timing summary: fast setup 321.9 ps, hold 8.0 ps

With 29 and 153 more on global routes, xbar4 has 3,806 hold buffers against
xbar2's 4,896. The scan hops still need most of them, because a chain hop
is one short wire between flops on different branches of the tree. Setup
started the global route repair at +73.2 ps and met the reserve in the
second round. xbar4 was not routed.

Full-width bands and pin channels (xbar5)
-----------------------------------------

Trial xbar5 ran commit cafb477 from xbar2's floorplan. Each lane's band
took the full 58 um of its bank and rsp pins, so the centre region no longer
clipped u_lane2 and u_lane6. The centre instead filled the 63.8 um between
the middle lane columns' pins and reached 9 um into both columns between
their bands, and the west region reached into the first column the same
way. The bands stood 2.16 um back from the rows' edge, and placement
blockages kept that channel and the row halo free in front of every lane's
signal pins::

    Regions: spine_centre holds 12254 cells of 1984 um2 in x 199.5 to 263.3, y 79.4 to 137.4;
      x 190.4 to 199.5, y 89.0 to 127.7; x 263.3 to 272.4, y 89.0 to 127.7
    Regions: 8 pin channels of 2.16 um past the rows' edge, in 44 blockages

Two flow faults came first. Global placement diverged (GPL-0305) with the
blockages and the regions together, because it counted all eight blockages
into every region's fixed area (1,877 um2 against a band of 309 um2). The
blockages were then added after global placement, and check_placement
failed on the 162 tap cells inside them, so they were split at the tap
columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - xbar2 (cluster-route-5)
     - xbar5
   * - Setup at SS after placement (ps)
     - +108.5
     - +100.9
   * - Hold buffers at the tree
     - 4,717
     - 3,548 (210 functional, 3,338 scan)
   * - Global route demand
     - 32.8%, no overflow
     - 32.9%, one M5 overflow

The hold buffer count confirms trial xbar4's repair by path kind on a new
placement. The global route left one overflow, and the congestion report
puts its worst tiles at the centre's west notch::

    violation type: Horizontal congestion
        srcs: net:bank_rdata\[78\] net:bank_rdata\[85\] ... net:clock_branch_w_e ...
        bbox = (191.5200, 107.7300) - (192.0900, 108.3000) on Layer -

The incremental route after repair_design then stopped with GRT-0116, and
the trial ended there, unrouted. The notch narrows the path of the
centre's horizontal traffic towards the west end between the bands of
u_lane1 and u_lane5, which carry the read data of the same lanes. The flow
went back to xbar2's arrangement (commit f510f4a). The pin channels alone,
with the centre unchanged, were not tried. No congestion map was drawn for
xbar5, because its global route wrote no database.

What was not checked
--------------------

The markers of the first passes were not located, because the router writes
its first report after pass 5.
