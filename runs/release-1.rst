release-1: release 1.0, make signoff of both revisions from an empty build folder
=================================================================================

This run is release 1.0. It started ``make -j3 signoff
SIGNOFF_RECORD=--release`` at 23:39:43 in a fresh worktree at commit
2b6b541, with an empty build folder linked under /var/cache, and nothing
else ran on the machine. The make built the A0 lane and cluster, the B0
lane and cluster as metal-only ECOs on them, ran ``signoff run --release``
on all four levels and then the project's checks of both revisions. It
ended at 04:05:17 with exit status 0, 4 hours 25 minutes after its start,
against the five and a half hours that the release allows. The worktree
stayed at 2b6b541 throughout and no committed file changed.

Results
-------

Every level passed as a release, and each release's record group compared
every figure with runs/signoff.csv and found it equal::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lane_b0: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS cluster_b0: 32 passed; not applicable: antenna, faults

The make's own summary::

    signoff: lane exit status 0
    signoff: lane_b0 exit status 0
    signoff: cluster exit status 0
    signoff: cluster_b0 exit status 0
    signoff: project exit status 0
    signoff: project_b0 exit status 0

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - drc group (s)
     - Record items equal
   * - lane
     - +27.3
     - +4.0
     - 23.48
     - 605
     - 15 of 15
   * - lane_b0
     - +27.3
     - +4.0
     - 23.44
     - 711
     - 15 of 15
   * - cluster
     - +102.9
     - +1.5
     - 200.22
     - 2,755
     - 22 of 22
   * - cluster_b0
     - +27.1
     - +1.5
     - 199.95
     - 2,781
     - 22 of 22

Since the record groups compare the figures that ``--record`` wrote in
runs signoff-clean-1 and cluster-b0-eco-7, this build repeated those runs'
figures exactly, including the B0 ECO counts. The B0 cluster's held route
repeated cluster-b0-eco-7 round for round::

    New markers: 428 on the spliced B0, 430 on A0, 1 new, 3 in the scratch session, no keep-outs
    Route rounds: round 1 left 4 markers
    New markers: 427 on the spliced B0, 430 on A0, 0 new, 1 in the scratch session, no keep-outs
    Route rounds: round 2 kept, with 1 markers

The project's checks, from the make::

    check_targets lane: PASS
    check_targets cluster: PASS
    SCAN SHIFT PASS: vpu_lane, 4 chains, 4078 scan flops shifted 2185 cycles, 113 s
    SCAN SHIFT PASS: vpu_cluster, 9 chains, 38584 scan flops shifted 9631 cycles, 381 s
    four_state: 1 passed, 0 failed
    flat_timing func slow: PASS (setup WNS 46.7 ps, TNS 0.0 ps, hold 19.3 ps, TNS 0.0 ps)
    flat_timing func fast: PASS (setup WNS 335.2 ps, TNS 0.0 ps, hold 1.4 ps, TNS 0.0 ps)
    flat_timing: PASS
    flat_timing func slow: PASS (setup WNS 28.0 ps, TNS 0.0 ps, hold 5.9 ps, TNS 0.0 ps)
    flat_timing func fast: PASS (setup WNS 335.4 ps, TNS 0.0 ps, hold 1.4 ps, TNS 0.0 ps)
    flat_timing: PASS

The first flat timing is A0 and the second B0. Both passed all six runs,
shift mode and the typical corner included.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Minutes
     - Result
   * - Lane flow to its routed ECO
     - 23:39 to 00:47
     - 68
     - as lane-route-3
   * - Lane views and sign-off, four threads
     - 00:47 to 01:02
     - 15
     - ``SIGNOFF PASS lane``
   * - Cluster synthesis to global route
     - 23:39 to 00:03
     - 24
     - no overflow
   * - Cluster detailed route, 11 passes on ten threads
     - 00:03 to 01:27
     - 84
     - 64 markers, the last pass 35.6 minutes
   * - Cluster fill and final report
     - 01:27 to 01:34
     - 7
     -
   * - Cluster routed ECO, with its final report, GDS and scan trace
     - 01:35 to 02:11
     - 36
     -
   * - B0 lane, synthesis to GDS, after the cluster's route
     - 01:27 to 01:49
     - 22
     - held route clean after three passes, 17 minutes
   * - B0 lane views and sign-off
     - 01:49 to 02:04
     - 15
     - ``SIGNOFF PASS lane_b0``
   * - Cluster views and sign-off, six threads
     - 02:11 to 03:05
     - 54
     - ``SIGNOFF PASS cluster``
   * - B0 cluster ECO, two held-route rounds of 16 and 17 minutes
     - 02:11 to 02:55
     - 44
     - no router marker that A0 lacks
   * - B0 cluster views, scan trace and sign-off
     - 02:55 to 03:46
     - 51
     - ``SIGNOFF PASS cluster_b0``
   * - A0 project checks, beside the B0 sign-off
     - 03:05 to 03:33
     - 28
     - all pass
   * - B0 flat timing
     - 03:46 to 04:05
     - 19
     - all six runs pass

The A0 levels were signed off 3 hours 26 minutes after the start and all
four 4 hours 6 minutes after it. The path that set the length runs through
the cluster's detailed route, its ECO, the B0 cluster's ECO and sign-off
and the B0 flat timing.

.. list-table::
   :header-rows: 1

   * - Measure
     - signoff-clean-1 and cluster-b0-eco-7
     - release-1
   * - A0 signed off after the start
     - 4 h 18 min
     - 3 h 26 min
   * - All four signed off after the start
     - not in one make
     - 4 h 6 min
   * - make signoff with the project checks
     - not in one make
     - 4 h 25 min
   * - Cluster detailed route
     - 76 min
     - 84 min
   * - Cluster routed ECO stage
     - 48 and 38 min (built twice)
     - 36 min

Hand-off views
--------------

Each level's sign-off wrote its small hand-off views and passed its
``rebuilt`` check against the committed ones in handoff/. After the make,
``make handoff-lane-large handoff-cluster-large``, and the same two targets
with the B0 databases and sign-off runs named, copied the GDS, the final
netlists and the SPEF of each corner of all four levels into
build/handoff/a0 and build/handoff/b0 and wrote each level's power summary.
Each of the four summaries equals the committed power.md byte for byte.
``make handoff`` as one target, which also writes the small views again,
was not run in this build.

What was not checked
--------------------

The release does not add checks beyond those of an ordinary sign-off, so
the limits of each group stand as the earlier runs give them. The A0 and
B0 cluster drc groups sample 216 of 1,078 windows. Flat hold at FF is
+1.4 ps at both revisions, and the probe that found flat timing seems to
leave the lane side of the boundary nets out of the driver load remains
unproven. The SPEF files of SS, TT and FF are the same extraction, since
one set of RC rules serves every corner.
