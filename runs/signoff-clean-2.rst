signoff-clean-2: make signoff of both revisions from an empty build folder, with the B0 flows of b0-pads-1
============================================================================================================

This run signs off the present B0 levels the way the requirements define
sign-off. Run b0-pads-1 had changed both B0 flows and signed the B0 levels
off with separate make targets and direct ``signoff run`` calls, so no
``make signoff`` from an empty build folder had yet run at a commit that
holds those flows.

The run started ``make -j3 signoff SIGNOFF_RECORD=--release`` at 22:24:48
in a fresh worktree at commit 8fe80ef, with an empty build folder linked
under /var/cache. The make used the Makefile's own settings, four sign-off
threads for a lane and six for a cluster. It built the A0 lane and cluster,
the B0 lane and cluster as metal-only ECOs on them, ran ``signoff run
--release`` on all four levels and then the project's checks of both
revisions. It ended at 01:47:43 with exit status 0, 3 hours 23 minutes
after its start, against the five and a half hours that the requirements
allow. ``make -j4 handoff`` then ran in the same build and ended at 01:57:59
with exit status 0, after 3 minutes. The worktree stayed at 8fe80ef and no
committed file changed. Only short reading commands ran beside the make.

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
     - 509
     - 15 of 15
   * - lane_b0
     - +27.3
     - +4.0
     - 23.44
     - 506
     - 15 of 15
   * - cluster
     - +102.9
     - +1.5
     - 200.22
     - 2,085
     - 22 of 22
   * - cluster_b0
     - +37.8
     - +1.5
     - 199.95
     - 2,260
     - 22 of 22

The B0 figures that the record groups compared are those that b0-pads-1
wrote with ``--record``, so this build repeated that run's B0 levels. The
held routes repeated b0-pads-1 round for round::

    Splice: 43 A0 vias on M1 kept, 2 new, 2 of them with the M1 pad wholly inside the pin
    New markers: 440 on the spliced B0, 430 on A0, 13 new, 8 in the scratch session, 13 keep-outs added
    Route rounds: round 1 left 21 markers
    New markers: 427 on the spliced B0, 430 on A0, 0 new, 2 in the scratch session, 0 keep-outs added
    Route rounds: round 2 kept, with 2 markers
    Splice: 307 A0 vias on M1 kept, 19 new, 19 of them with the M1 pad wholly inside the pin

The B0 cluster's ``frozen`` group passed with its 19 excepted M1 changes,
and the layer comparisons of both B0 levels found no difference below V1::

    PASS  frozen       8 of 8 items passed, 124 s
            note: layer/M1: frozen.except allows 19 changes
    compare_layers: PASS: 0 of 18 layers below V1 differ, 20 s, report build/handoff/b0/lane/layer_compare.rpt
    compare_layers: PASS: 0 of 18 layers below V1 differ, 72 s, report build/handoff/b0/cluster/layer_compare.rpt

The project's checks, from the make::

    check_targets lane: PASS
    check_targets cluster: PASS
    SCAN SHIFT PASS: vpu_lane, 4 chains, 4078 scan flops shifted 2185 cycles, 97 s
    SCAN SHIFT PASS: vpu_cluster, 9 chains, 38584 scan flops shifted 9631 cycles, 300 s
    four_state: 1 passed, 0 failed
    flat_timing func slow: PASS (setup WNS 46.7 ps, TNS 0.0 ps, hold 19.3 ps, TNS 0.0 ps)
    flat_timing func fast: PASS (setup WNS 335.2 ps, TNS 0.0 ps, hold 1.4 ps, TNS 0.0 ps)
    flat_timing: PASS
    flat_timing func slow: PASS (setup WNS 38.6 ps, TNS 0.0 ps, hold 5.9 ps, TNS 0.0 ps)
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
     - 22:24 to 23:26
     - 62
     - as lane-route-3
   * - Lane views and sign-off, four threads
     - 23:26 to 23:38
     - 12
     - ``SIGNOFF PASS lane``
   * - Cluster synthesis to global route
     - 22:24 to 22:47
     - 23
     - no overflow
   * - Cluster detailed route on ten threads
     - 22:47 to 23:52
     - 65
     - 64 markers, the last pass 24.7 minutes
   * - Cluster fill and final report
     - 23:52 to 23:58
     - 6
     -
   * - Cluster routed ECO, with its final report, GDS and scan trace
     - 23:58 to 00:23
     - 25
     -
   * - B0 lane, synthesis to GDS, after the cluster's route
     - 23:53 to 00:08
     - 15
     - held route clean after three passes, 13 minutes
   * - B0 lane views and sign-off
     - 00:08 to 00:19
     - 11
     - ``SIGNOFF PASS lane_b0``
   * - Cluster views and sign-off, six threads
     - 00:23 to 01:02
     - 39
     - ``SIGNOFF PASS cluster``
   * - B0 cluster ECO, two held-route rounds of 11 and 12 minutes
     - 00:23 to 00:51
     - 28
     - 19 of 19 new pads inside their pins
   * - B0 cluster views, scan trace and sign-off
     - 00:51 to 01:32
     - 41
     - ``SIGNOFF PASS cluster_b0``
   * - A0 project checks, beside the B0 sign-off
     - 01:02 to 01:21
     - 19
     - all pass
   * - B0 flat timing and layer comparisons
     - 01:32 to 01:47
     - 15
     - all pass

The A0 levels were signed off 2 hours 38 minutes after the start and all
four 3 hours 8 minutes after it. The path that set the length runs through
the cluster's detailed route, its ECO, the B0 cluster's ECO and sign-off
and the B0 flat timing, as in release-1.

.. list-table::
   :header-rows: 1

   * - Measure
     - release-1
     - signoff-clean-2
   * - A0 signed off after the start
     - 3 h 26 min
     - 2 h 38 min
   * - All four signed off after the start
     - 4 h 6 min
     - 3 h 8 min
   * - make signoff with the project checks
     - 4 h 25 min
     - 3 h 23 min
   * - Cluster detailed route
     - 84 min
     - 65 min
   * - B0 cluster ECO
     - 44 min, rounds of 16 and 17
     - 28 min, rounds of 11 and 12
   * - New VIA12 pads inside their pins, lane and cluster
     - 2 of 2, 6 of 19
     - 2 of 2, 19 of 19
   * - Layers below V1 that differ from A0, lane and cluster
     - not compared in the make
     - 0 of 18, 0 of 18

Each stage that both runs share was faster here, from 4% for the cluster's
synthesis to global route to 36% for the B0 cluster's ECO, with the same
A0 layouts and figures. Only the B0 flows changed between the two runs, so
the A0 stages show that the machine itself ran faster, and why was not
looked into. Read the margin to the five and a half hours with that in
mind.

Hand-off views
--------------

Each level's sign-off wrote its small hand-off views and passed its
``rebuilt`` check against the committed ones in handoff/. After the make,
``make -j4 handoff`` wrote the small views of all four levels again and
copied the GDS, the final netlist and the SPEF of each corner of all four
into build/handoff/a0 and build/handoff/b0, with each level's power
summary. All 38 committed files in handoff/a0 and handoff/b0, the power
summaries and both ``layer_compare.rpt`` included, equal the ones this
build wrote, byte for byte.

The hand-off's ``make -C flow/cluster route`` wrote the merged GDS of the
cluster's base variant again, since ORFS's finish rule decides by file
dates. Neither sign-off nor the hand-off reads that file, which is the
cluster before its routed ECO, and the signed-off GDS of all four levels
kept their write times. Why the rule found the file out of date was not
traced.

What was not checked
--------------------

The run started at commit 8fe80ef. The commit that adds this record
changes documents only. CI did not run beside the make. The drc group of
both clusters still samples 216 of 1,078 windows. ``check_targets`` on the
B0 cluster, which misses the B0 reserve by design, is not part of ``make
signoff`` and was not run. The large views are not compared with those of
any earlier build, since a GDS holds the time it was written. The mux
spares stay missed (signoff/pending, ``spare_mux``).
