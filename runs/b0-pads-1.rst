b0-pads-1: B0 access vias inside their pins, and both B0 levels signed off again
=================================================================================

This run asked whether the released B0 cluster changes M1, which its
``[frozen]`` comparison could not show because it excepts the very nets
that the top's B0 change connects. It then moved every new access via of
both B0 levels wholly inside its pin, built the B0 lane and cluster again as
metal-only ECOs on an A0 build of release 1.0's commit, and signed off all
four levels again. The A0 layout did not change.

Cause
-----

A B0 spare's output was left unconnected in A0, so B0 gives it one new VIA12.
That via's M1 pad adds M1 metal wherever it reaches past the pin. The
release's B0 flow, run again here in a scratch worktree at commit 66dc813 on
the same A0 cluster, repeated release-1 round for round (``New markers:
428 on the spliced B0, 430 on A0, 1 new, 3 in the scratch session``, round
2 kept), and its splice printed::

    Splice: new VIA12 of u_xbar_request/dma_loss_count_3 at 211221 116991 on spare_arbiter_1_1/Y, M1 pad past the pin
    Splice: new VIA12 of u_xbar_request/dma_loss_count_same at 215919 102213 on spare_33_4/Y, M1 pad inside the pin
    ...
    Splice: 309 A0 vias on M1 kept, 19 new

13 of the 19 new pads reached past their pins. The layer comparison of that
B0 GDS against the A0 GDS found them as the only difference below V1::

    19/0          11045476     11045514           13     0.002277
    FAIL: 1 of 18 layers below V1 differ

So the released B0 cluster changed M1 at 13 places, which a metal-only
respin may not do. The router measures a via's extension past a pin only
away from a cell's side (within three wire widths of a side it skips the
extension along the pin), and every output bar of the B0 spares stands at a
side. It also takes access points on M1 tracks that fall off a bar's
centre.

Fix
---

``route_held.py`` now replaces each cell whose pin needs new access, in the
scratch session only, by a stand-in of the same name and place. The
stand-in's master copies the cell's, but the pin keeps on M1 only the
shapes that can hold a VIA12 pad, each cut at both ends by half the pad's
height, with an M1 obstruction one spacing beside each long side. Any
access point on such a pin puts the pad wholly inside it. Two earlier
tries in this run failed and are not in the flow: swapping the cell's
master crashed in the timer's callback, and a pin cut to a 2 nm band left
no access point (DRT-0073), because the band and the pad merged below M1's
width.

``splice.py`` fails on any new pad past its pin and prints the count. On
the B0 lane of this build, with one new via moved 10 nm off its pin's
centre by hand in a copy of the routed DEF, it failed as it should::

    Splice: new VIA12 of u_execute/store_stall_b0_low_any at 22447 44397 on spare_stall_0/Y, M1 pad past the pin
    Splice: 43 A0 vias on M1 kept, 2 new, 1 of them with the M1 pad wholly inside the pin
    Splice: 1 new vias with an M1 pad past the pin, on u_execute/store_stall_b0_low_any

With the pins narrowed, the B0 cluster's first round left M3 markers at
three places in the splice, one of them beside ``bank_grant[68]``, a held
net of 61.9 um that the rounds do not free. The rounds now use their
keep-outs, which stayed off since cluster-b0-eco-6. A keep-out over a
landing is left out only where it covers half the landing's pads or more,
since the third marker lay over the long M2 pin of an XOR2 input. The rounds
stop once nothing is freed and a round's splice adds no keep-out.

Both B0 configurations keep ``clock_tree`` in ``[frozen]``.
``scripts/compare_layers.py`` compares each B0 GDS with A0's on every layer
below V1 by hierarchical XOR, and its reports are handed over with the B0
views. Run together under ``make -j2``, the A0 cluster's sign-off failed its
levels check while the lane's run had emptied its folder, so the cluster's
sign-off now waits for the lane's.

Run
---

``make -j2 lane-final cluster-final`` built A0 from an empty build folder
at commit 147c0e9, whose A0 sources and flow equal release 1.0's. ``make
-j2 lane-signoff-status cluster-signoff-status SIGNOFF_RECORD=--record``
signed off the A0 lane and then, a second time after the race above, the
A0 cluster, and ``make project-checks`` ran beside the B0 builds. The B0
lane and cluster were built with ``make lane-b0-views`` and ``make
cluster-b0-eco`` on eight threads, their small views were written with
``make handoff-lane-b0-views`` and ``make handoff-cluster-b0-views`` and
committed, and each was signed off with ``signoff run ... --record``, the
lane on eight threads and the cluster on twelve (the Makefile gives four and
six). The layer comparisons ran with ``make layers-lane-b0`` and ``make
layers-cluster-b0``.

Two runs were repeated. The B0 lane was written again with the same
routing after the cluster's ECO had started, so the cluster's ECO stage,
whose stamp hashes the lane's GDS and its write time with it, ran again and
repeated itself round for round. The first B0 cluster sign-off then failed
only its levels check, since the B0 lane's sign-off had judged the earlier
write of the same layout, so the B0 lane and the B0 cluster were signed off
once more. Flat timing of B0 ran from the netlists and extractions of the
first B0 cluster sign-off and the second B0 lane sign-off, which are the
same layouts.

Results
-------

The held routes, from the make logs::

    Held route: spare_stall_0/Y stands in with 1 bands of NAND2x1_ASAP7_75t_L/Y and 2 fences
    Splice: 43 A0 vias on M1 kept, 2 new, 2 of them with the M1 pad wholly inside the pin
    New markers: 440 on the spliced B0, 430 on A0, 13 new, 8 in the scratch session, 13 keep-outs added
    Route rounds: round 1 left 21 markers
    Held route: 13 keep-outs at earlier splice markers, 0 left out at landing pads
    New markers: 427 on the spliced B0, 430 on A0, 0 new, 2 in the scratch session, 0 keep-outs added
    Route rounds: round 2 kept, with 2 markers
    Splice: 307 A0 vias on M1 kept, 19 new, 19 of them with the M1 pad wholly inside the pin

The lane's held route ended with no marker. The two scratch markers that the
cluster keeps are between a touched net and a pin of its own net that
stands on a landing in the scratch session, which the splice joins.

The sign-offs and the project's checks::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS lane_b0: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cluster_b0: 31 passed; not applicable: antenna, faults, record
    PASS  frozen       8 of 8 items passed
            note: layer/M1: frozen.except allows 19 changes
    compare_layers: PASS: 0 of 18 layers below V1 differ (lane and cluster)
    check_targets lane: PASS
    check_targets cluster: PASS
    SCAN SHIFT PASS: vpu_cluster, 9 chains, 38584 scan flops shifted 9631 cycles, 262 s
    flat_timing: PASS (A0 and B0)

Each ``record`` reads N/A because ``--record`` writes the figures. The A0
lane's and the A0 cluster's are equal to runs/signoff.csv as committed, and
so are the power summaries that scripts/handoff_summary.py writes from
their reports. The B0 levels' figures and power summaries change in the
rows of the table below. The first B0 cluster sign-off read
``FAIL  levels ... no run of its own has judged this GDS``, and its other
30 groups passed with the figures of the second.

.. list-table::
   :header-rows: 1

   * - Measure
     - release-1 B0
     - b0-pads-1 B0
   * - New VIA12 with the pad inside the pin, lane
     - 2 of 2
     - 2 of 2
   * - New VIA12 with the pad inside the pin, cluster
     - 6 of 19
     - 19 of 19
   * - Layers below V1 that differ from A0, cluster
     - 1 (M1, 13 shapes)
     - 0 of 18
   * - ``frozen`` keeps
     - base layers, placement, pins, pin order, outline
     - the same and clock tree
   * - Cluster held-route rounds
     - 2, the second kept
     - 2, the second kept
   * - B0 cluster setup at SS, func (ps)
     - +27.1
     - +37.8
   * - B0 cluster hold at FF (ps)
     - +1.5
     - +1.5
   * - B0 flat timing, setup at SS and hold at FF (ps)
     - +28.0, +1.4
     - +38.6, +1.4
   * - B0 arbitration reserve in ``check_targets`` (ps)
     - +71.2
     - +79.6
   * - B0 lane hold at FF (ps), power (mW), wire (um)
     - +3.982, 23.4427, 133,478
     - +3.981, 23.4428, 133,479
   * - B0 cluster nets rerouted
     - not recorded
     - 55

The release-1 column of the cluster's pads and layers comes from the replay
of release 1.0's B0 flow named above, whose rounds equalled release-1's.
The B0 cluster's new access vias and the routes of its touched nets differ
from release 1.0's, and its worst setup slack rose by 10.7 ps. The paths
behind that rise were not read.

What was not checked
--------------------

The B0 flows were not run inside one ``make signoff`` from an empty build
folder, so the hand-off's five and a half hours were not measured for
them. The A0 cluster's drc group sampled 216 of 1,078 windows and the B0
lane's 36 of 96, as before. The layer comparison covers the 18 layers below
V1 that either GDS holds, and it compares geometry merged per layer, so a
shape split or joined without a change of area is not a difference. The
scratch worktree and the B0 trial of release 1.0's flow stay in /var/cache
and are not committed. The B0 hand-off views' large files (GDS, netlist,
SPEF) were not written again with ``make handoff``.
