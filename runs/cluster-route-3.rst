cluster-route-3: cluster on the lane of lane-route-3
===================================================

This run rebuilt the cluster from synthesis around the larger lane of
lane-route-3. The die is 482.598 x 216.81 um, the lanes stand 121.392 um
apart with 5.562 um channels, and the spine stays 60.21 um high. Placement
keeps the densities of cluster-route-1 (0.45 in the crossbar region, 0.55
elsewhere), and global routing reserves 30% of M2, 25% of M3, 18% of M4 and
10% above. Global route may leave congestion after ten rounds, and detailed
route stops after ten passes, so that the run ends with its reports however
dirty it is.

Placement and clock tree
------------------------

Placement repair ended at +100.7 ps at SS on ideal clocks. The trunk
balanced the top's registers to the lanes within the figures below, and
repair after the tree inserted 1,973 hold buffers::

    Clock balance: slow lane pins 356.9 to 361.5 ps, lane insertion 208.6 ps, target 568.6 ps
    Clock balance: slow top registers 556.2 to 593.9 ps, mean 570.1 ps, against the lanes' 568.6 ps
    Clock balance: fast lane pins 229.2 to 232.0 ps, lane insertion 129.9 ps, target 361.0 ps
    Clock balance: fast top registers 342.6 to 376.8 ps, mean 351.4 ps, against the lanes' 361.0 ps
    [INFO RSZ-0032] Inserted 1973 hold buffers.

Global routing
--------------

Global routing had no overflow, and the repair on global routes kept the
reserve in two rounds::

    Total          5372162       1121469           20.88%             0 /  0 /  0
    Global route repair: round 2 starts at setup 99.9 ps, arbitration 100.7 ps
    Timing summary: slow setup 99.9 ps, hold 10.9 ps
    Timing summary: fast setup 323.8 ps, hold 5.0 ps
    Timing summary: arbitration and select 100.7 ps at the slowest corner, reserve 100 ps, kept

Detailed routing
----------------

The crossbar block still crowds M2 and M3. The markers after each pass were::

    [INFO DRT-0199]   Number of violations = 36463.
    [INFO DRT-0199]   Number of violations = 18018.
    [INFO DRT-0199]   Number of violations = 17044.
    [INFO DRT-0199]   Number of violations = 6562.
    [INFO DRT-0199]   Number of violations = 4426.
    ...
    [INFO DRT-0199]   Number of violations = 1815.
    [INFO DRT-0199]   Number of violations = 1494.
    [INFO ANT-0002] Found 0 net violations.

The router's end iteration of 10 gave eleven passes, from the 0th to the
10th. The first pass took 19 minutes and the second 26 on eight threads, the
later ones 8 to 12 minutes each, and routing took under three hours. The
database left with 1,494 markers went on to fill, the final report and GDS,
so that sign-off could count them.

Finishing through the flow's own ``finish`` target failed first. The lane
views had been written again after the lane's ECO, and the flow's
date-based rules took their newer dates for a change of input and began the
cluster again from synthesis. It was stopped in global placement, before it
reached the clock tree, and the finishing steps were then run directly
(``do-finish`` and ``do-gds``) on the routed database, which it had not
touched. The cluster Makefile compares the views by content and so would
also start the cluster over, which is right, since the views did change by
up to 1.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-1, SLVT
     - cluster-route-3
   * - Die
     - 468.99 x 212.49 um
     - 482.598 x 216.81 um
   * - Setup at global route, SS
     - +100.1 ps
     - +99.9 ps
   * - Arbitration and select at global route
     - +100.1 ps
     - +100.7 ps
   * - Hold at global route, FF
     - +4.9 ps
     - +5.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Markers after the first detailed pass
     - 34,449
     - 36,463

The flow's final report on the extracted top, with the markers still in it,
reads ``worst slack max 69.70`` and ``tns max 0.00`` at SS.
runs/cluster_routed.png shows the routed top by unit, with fill and tap
cells left out: the crossbar block at the spine centre and the link, decoder
and DMA at the west end.

The cluster was built with the lane views written before the lane's ECO.
Those written after it differ by at most 1.2 ps in any table value, with the
same abstract.

First sign-off run
------------------

``signoff run signoff/cluster.toml`` on the finished top::

    FAIL  parasitics   0 of 3 items passed
    FAIL  electrical   7 of 13 items passed
    FAIL  slack        21 of 33 items passed
    FAIL  lvs          6 of 7 items passed
        fail shorts: 33 shorts
    FAIL  routing      3 of 23 items passed
    PASS  mutants      2 of 2 items passed

Func setup passes at every corner, with +69.7 ps at SS on the arbitration
path from ``u_xbar_request/head_valid[0]`` to ``u_lane5``, which is 30.3 ps
short of the B0 reserve. Hold misses by up to 15 ps on spare flop outputs
into scan inputs. The scan shift simulation of the nine chains passed
(38,575 scan flops), and the four-state run passed. The drc group, the
target check and flat timing had not finished or could not run when this
record was written, and signoff/pending lists each item.
