cluster-b0-eco-7: the held A0 wiring as FIXED nets
===================================================

This run asked why the B0 cluster's held route left corner-spacing misses
that its own router never reported, and built the B0 lane and the B0
cluster again with the fix of commits b545796 and 61e5a27 on the A0 lane
and cluster of run signoff-clean-1, on eight threads.

Cause
-----

The held route's scratch session turned every net but the touched ones into
a special net whose wires were fixed shapes. The router's own check, run on
eco-5's spliced cluster (scratch trials in /var/cache, not committed), shows
that it judges special shapes by fewer rules than regular wiring:

.. list-table::
   :header-rows: 1

   * - The same spliced cluster, read with the other nets as
     - Router markers
     - Corner spacing among them
   * - regular ROUTED wiring
     - 446
     - 100
   * - special nets with FIXED shapes, as the held route had them
     - 1
     - 1
   * - regular wiring of type FIXED
     - 446
     - 100

A net whose DEF wiring is FIXED stays a regular net, which the router keeps
as it is and checks with every rule. Keeping 12,444 nets of the arbitration
area as ROUTED wiring instead let the router rip them up, and its markers
stalled at 2,598, 2,331 and 2,321 in the first passes, so that trial was
stopped.

Fix
---

route_held.py now rewrites the patched DEF with ``+ FIXED`` on every net
but the touched ones and reads that, instead of making special nets. On
eco-5's second-round inputs the scratch session ended clean after pass 5
(288, 26, 19, 2, 2 and 0 markers), and the splice had one marker that A0
lacks: an M2 corner between a landing pad's patch and a held via pad
(``u_xbar_request/net17049`` at 261.31, 93.56 um). The scratch session
had not reported it, since a landing is fixed like the held wire beside it
and the router reported nothing between the two. Each pad now takes
the first patch choice, in the order west, east and both, that comes within
20 nm of no convex M2 corner of another net, held or landing, and keeps its
gap along the track. With that the same inputs spliced with no marker that
A0 lacks (427 against A0's 430).

A Design made in the Python session starts with one thread, whatever
openroad is given, so every earlier round routed on one thread. The session
now sets the thread count from ROUTE_HELD_THREADS, which both B0 flows pass.

Run
---

``make handoff-lane-b0-views``, then ``make signoff-lane-b0`` and
``make signoff-cluster-b0`` with ``SIGNOFF_RECORD=--record``, in the
worktree of signoff-clean-1 at commit 61e5a27, whose A0 stages were kept by
their stamps. The B0 lane's held route ended clean after its third pass
(4, 2 and 0 markers), and its sign-off passed::

    Held route: 23030 nets held with FIXED wiring
    Held route: 0 patches moved off other nets' corners
    SIGNOFF PASS lane_b0: 30 passed; not applicable: antenna, levels, faults, record

Its figures differ from lane-b0-eco-2 only in the last digit (hold
3.982 ps for 3.975, power 23.4427 mW for 23.4428, wire length 133,478 um
for 133,479), and its views
passed ``rebuilt`` against the committed ones.

The B0 cluster's first round found a real short between
``u_xbar_request/_00518_`` and ``dma_count_clear``, and its splice the same
one. The second round freed that net::

    Held route: 38662 nets held with FIXED wiring
    Held route: 5 patches moved off other nets' corners
    New markers: 428 on the spliced B0, 430 on A0, 1 new, 3 in the scratch session, no keep-outs
    Free nets: 1 nets freed, 0 supply stacks dropped: u_xbar_request/_00518_
    New markers: 427 on the spliced B0, 430 on A0, 0 new, 1 in the scratch session, no keep-outs
    Route rounds: round 2 kept, with 1 markers

The one scratch marker is a short between ``dma_loss_count_0`` and the M2
pin ``spare_33_4/A`` on the same net, which the splice does not have. The
three A0 markers that the splice lacks are end-of-line keep-outs on
``u_xbar_request/_00248_``, which the patch rerouted.

The ECO stage ran from 19:46 to 20:20 (34 minutes), the rounds taking 14
minutes each. The flow's final report on the B0 cluster::

    Timing summary: slow setup 27.1 ps, hold 6.4 ps
    Timing summary: fast setup 318.7 ps, hold 1.5 ps
    Timing summary: arbitration and select 71.2 ps at the slowest corner, reserve 100 ps, short

The arbitration path keeps 71.2 ps of A0's 102.9 after the B0 change, so
the change spends 31.7 ps of the 100 ps reserve.

Sign-off
--------

The first ``signoff run signoff/cluster_b0.toml`` passed every group up to
drc but routing, which failed only because the pending row
cluster_b0:routing had nothing left to cover. That run was stopped, the rows
cluster_b0:routing and cluster_b0:drc were taken out of signoff/pending, and
``signoff run signoff/cluster_b0.toml -j 12 --record`` ran again from the
same worktree with that file, from 20:48 to 21:18::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 212 s
    PASS  routing      5 of 5 items passed, 460 s
    PASS  lvs          7 of 7 items passed, 635 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  ir           2 of 2 items passed, 730 s
    PASS  drc          3 of 3 items passed, 1464 s
    SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-b0-eco-5
     - cluster-b0-eco-7
   * - Router markers that A0 lacks, in the splice
     - 19 (corner spacing)
     - 0
   * - Sign-off routing and drc
     - fail, 19 and 18 corner-spacing misses
     - pass
   * - Setup at SS, sign-off
     - +35.0 ps
     - +27.1 ps
   * - Hold at FF, sign-off
     - +1.5 ps
     - +1.5 ps
   * - IR drop
     - 1.24%
     - 1.24% (8.7 mV)
   * - Nets rerouted, cells added, moved or resized
     - 64, 0, 0, 0
     - 56, 0, 0, 0
   * - Free spares after B0
     - 850 (2.20%)
     - 850 (2.20%)
   * - Held route's rounds, and minutes each
     - 2, about 11 and 14 on one thread (its rebuild in cluster-b0-eco-6)
     - 2, 14 on eight threads

The committed small views of the B0 cluster (from cluster-b0-eco-5) passed
``rebuilt`` against this run's. ``--record`` wrote the B0 cluster's figures
to runs/signoff.csv for the first time, and those of the B0 lane.

Project checks on B0
--------------------

``make flat-timing-b0`` timed the B0 lane and cluster flat from their
sign-off runs and passed all six runs::

    flat_timing func slow: PASS (setup WNS 28.0 ps, TNS 0.0 ps, hold 5.9 ps, TNS 0.0 ps)
    flat_timing func fast: PASS (setup WNS 335.4 ps, TNS 0.0 ps, hold 1.4 ps, TNS 0.0 ps)
    flat_timing func typical: PASS (setup WNS 287.1 ps, TNS 0.0 ps, hold 5.7 ps, TNS 0.0 ps)
    flat_timing: PASS

The scan shift simulation flushed every chain of both B0 levels::

    SCAN SHIFT PASS: vpu_lane, 4 chains, 4078 scan flops shifted 2185 cycles, 95 s
    SCAN SHIFT PASS: vpu_cluster, 9 chains, 38584 scan flops shifted 9631 cycles, 307 s

``scripts/check_targets.py cluster`` on the B0 cluster, which reads the
A0 lane's views for the lanes, passed every target
but the two B0 reserves, which hold A0 to 100 ps so that B0 can spend it,
and which read 71.2 ps here as the flow's report does. It found 850 of 875
spares free over 38,635 instances (2.20%).

What failed or went unchecked
-----------------------------

The held route's scratch session is slower with FIXED wiring than with
special shapes. Its first pass takes about five minutes on eight threads,
which was not looked into. The scratch trials
of the cause ran on copies of eco-5's inputs outside the flow and are not
committed. The B0 levels were built from stamped A0 stages in the worktree
of signoff-clean-1, not from an empty build folder, and the cluster's
sign-off ran with the rows cluster_b0:routing and cluster_b0:drc deleted
from signoff/pending in that worktree, as the next commit deletes them. No ``make signoff`` of both revisions has run, and
no ``signoff run --release``.
