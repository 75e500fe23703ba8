cluster-route-2: spreading the crossbar block
============================================

This run tried to cure the detailed-routing markers of cluster-route-1 by
spreading the crossbar block and by reserving more of M2 and M3 at global
route. It failed on both counts and was stopped in global routing. Its
settings were taken back, except for a milder layer adjustment.

Cause
-----

The first detailed route pass of cluster-route-1 left 34,449 markers, 84% of
them in the crossbar block between x = 160 and 300 um, mostly shorts and
end-of-line spacing on M2 and M3. The block's cells stood at 38 to 60% of
its rows there. This run lowered the block's region density from 0.45 to
0.30 and the place density from 0.55 to 0.40, and set the global-route
adjustments to 50% on M2, 35% on M3, 20% on M4 and 10% above, where
cluster-route-1 had 18% on every layer. It used the lane of lane-route-2.

What happened
-------------

Setup collapsed at placement. The crossbar's arbitration path runs from the
request queue heads through each bank's arbiter to the write data of the
bank's lane, and it stretched with the block::

    final |  0 | 1981 |  66 | 3 |  77 | +0.0% | -578.588 | -27012.1 | ...   (placement repair)
    final |  0 | 1320 | 121 | 37 | 170 | +0.0% | -629.548 | -29464.6 | ...   (after the tree)
    [INFO RSZ-0032] Inserted 1833 hold buffers.

Global routing then lost half of M2 to the adjustment and the pins::

    M2   Horizontal   1249152   597644   52.16%
    M3   Vertical     1460117   901553   38.25%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_xbar_request\/g_queue\[7\].g_entry\[3\].entry_clk

After two hours and forty minutes it was on its second round of 30 extra
iterations and had not converged, and the run was stopped.

The same placement settings were tried once more with the larger lane of
lane-route-3. Placement repair ended at -348.8 ps, on the path from
``u_xbar_request/head_valid[2]`` through ``g_bank[8].u_arbiter`` to
``u_lane4/bank0_wdata[22]``, with 1.1 ns of wire buffers on it, and the run
was stopped during the repair after the tree at -400.8 ps.

Fix
---

The densities go back to 0.45 and 0.55, which met +100 ps at placement and
global route in cluster-route-1. The adjustments become 30% on M2, 25% on M3,
18% on M4 and 10% above. Global route now allows what congestion is left
after ten rounds, and detailed route stops after ten passes, so that a
congested run ends with its reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-1, SLVT
     - cluster-route-2
   * - Region and place density
     - 0.45, 0.55
     - 0.30, 0.40
   * - Setup after placement repair, SS
     - +100.0 ps
     - -578.6 ps
   * - Setup after the tree, SS
     - not recorded
     - -629.5 ps
   * - Setup at global route, SS
     - +100.1 ps, 0 overflow
     - not converged after 2 h 40 min, stopped

Not run: detailed routing, extraction and sign-off of this placement.
