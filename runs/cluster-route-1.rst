cluster-route-1: first cluster clock tree and routing
=====================================================

These runs took the cluster top from placement through its own clock trunk
and global routing, and began detailed routing. None reached GDS within this
pass, so the cluster has no sign-off run yet. The figures below come from the
flow's own reports and from ``signoff --early`` and ``scripts/check_targets.py``
on the globally routed database.

Clock tree
----------

``flow/cluster/clock_trunk.tcl`` places the trunk buffers along the spine's
centre line and hangs each lane's clock pin and each register group on a tap.
``flow/cluster/clock_balance.tcl`` adds delay stages so that the top's own
registers arrive at the lane pins' arrival plus the lane's internal insertion
from its timing view. With views from the routed lane (lane-route-2, 202.9 ps
at SS) the tree had 27 trunk buffers and 12 delay stages:

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane clock pins
     - Lane insertion
     - Target
     - Top registers, mean
     - Units off target
   * - SS
     - 348.4 to 352.9 ps
     - 202.9 ps
     - 554.5 ps
     - 559.4 ps
     - -11.0 to +9.0 ps
   * - FF
     - 222.7 to 225.6 ps
     - 125.8 ps
     - 350.4 ps
     - 343.8 ps
     - -15.1 to +4.7 ps

Three faults came out of the tree runs and were fixed in the flow. The clock
gates lead their registers by 85 to 112 ps, which placement did not see with
an ideal clock, so the flow constraints give the ideal clock 95 ps of latency
and the gates' clock pins none until the tree is built. Those latencies
survive into the tree stage and override the propagated ones, so
``flow/cluster/post_cts.tcl`` removes them first. A hold margin of 10 ps took
4,056 buffers, almost all on scan inputs, so the top repairs hold to 5 ps
above its 8 ps uncertainty after the tree and again at global route.

Global routing
--------------

The first global route ended with 25 gcells over capacity, each by one
track, in one column at x = 187 um, where the bank buses turn into the
crossbar block::

    Total 4820437 1199949 24.89%  3 / 0 / 25
    [ERROR GRT-0116] Global routing finished with congestion.

With the layer adjustment of M2 to M7 lowered from the platform's 0.25 to
0.18 (``flow/cluster/pre_global_route.tcl``) the overflow was 0. The stock
repair at global route then read +48.8 ps, but after its legalization and
incremental route the arbitration path read -67.5 ps. Its worst path runs
from ``u_xbar_request/head_valid[3]`` through bank 9's arbiter and a grant
buffer of fanout 23 to ``u_lane4/bank1_wdata[5]`` at the west end. The top's
share of that path is about 936 ps on global routes, against the 778 ps that
the lane's port budget leaves the top. Three rounds of repair on the routed
nets brought it to -31.6 ps and did not converge, because with LVT and RVT
only each repair buffers and moves wires. The flow now loads SLVT for repair,
while synthesis still maps without it. Rebuilt from synthesis with that
setting, the cluster met the reserve on global routes in the first round::

    Global route repair: round 1 starts at setup 100.1 ps, arbitration 100.1 ps
    Timing summary: slow setup 100.1 ps, hold 8.5 ps
    Timing summary: fast setup 336.0 ps, hold 4.9 ps
    Timing summary: arbitration and select 100.1 ps at the slowest corner, reserve 100 ps, kept

That database uses 3.7% SLVT cells and 341 hold buffers at global route. Its
detailed route had started but not finished when this pass ended.

A detailed route was started on the -67.5 ps database with the stock repair
only, so that the cluster would reach GDS however dirty. Its first pass left
44,114 violations, and it had not finished when this pass ended.

Figures on the globally routed database
---------------------------------------

From ``signoff run signoff/cluster.toml --early`` on the database with the
stock repair::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed

From ``scripts/check_targets.py cluster`` on the SLVT database, with
placement parasitics, which makes the reserve figure an estimate that reads
11 ps below the global-route figure above::

    slvt: 1276 of 34147 standard cells (3.7%) ... at most 25%: pass
    spares: 784 free of 784 spares over 34155 instances (2.30%) ... at least 2%: pass
    channels: 5.346 to 5.346 um (widest u_lane6 to u_lane7), at most 10 um: pass
    cluster srams: 24 SRAMs placed, 8 lanes of 3: pass
    b0 arbitration reserve: ... worst setup slack 89.1 ps from u_xbar_request/head_valid[7]$_SDFF_PN0_/QN to u_lane4/bank0_wdata[10], at least 100 ps at SS: MISS

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-place-3
     - Global route, stock repair
     - Three more rounds
     - SLVT for repair
   * - Worst setup slack, SS
     - +100.0 ps (ideal clocks)
     - -67.5 ps
     - -31.6 ps
     - +100.1 ps
   * - Arbitration and select
     - +100.0 ps
     - -67.5 ps
     - -31.6 ps
     - +100.1 ps
   * - Worst hold slack
     -
     - +3.7 ps at FF
     - +5.0 ps at FF
     - +4.9 ps at FF
   * - Global route overflow
     -
     - 0
     - 0
     - 0
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 3.7%
   * - Cell area
     - 72,398 um\ :sup:`2`
     - 72,937 um\ :sup:`2`
     -
     - 72,924 um\ :sup:`2`

Not run on the cluster in this pass: detailed routing to the end, fill, GDS,
every sign-off group past the early checks, the scan shift simulation of the
cluster's nine chains and the flat timing.

The first detailed-route pass of the SLVT database left 34,449 markers, 84%
of them between x = 160 and 300 um in the crossbar block, mostly shorts and
end-of-line spacing on M2 and M3, while M5 to M7 carried 1 to 12% of the
wiring. The crossbar cells stood at 38 to 60% of the rows there and the spine
east of it at 1 to 4%. The next run's settings lower the region and place
densities to 0.30 and 0.40 and reserve more of M2 and M3 at global route
(adjustments 0.5, 0.35, 0.2 and 0.1 on M2, M3, M4 and M5 to M7). They have
not been run yet.
