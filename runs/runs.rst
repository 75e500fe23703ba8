Runs
====

Each row is one run that decided something. Timing is at the slow corner
(SS) with the functional constraints, 5% derates and 33 ps of setup
uncertainty. Placed runs are timed on ideal clocks and routed runs by
``signoff`` on the extracted layout with propagated clocks. Hold is the worst
of SS and FF. Overflow is the global placer's final overflow for placed runs
and the global router's for routed runs. Area is standard cells and macros
in um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - lane-synth-1
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 3,970 (1,032 SRAM)
     - lane-place-1
   * - lane-place-1
     - lane
     - detailed placement
     - +44.9
     - 0
     - -2.6 at FF, ideal clocks
     - 0.10 (101 tiles over routing capacity, 0.39%)
     -
     - 4,342 (core 8,250)
     - lane-place-1
   * - cluster-place-1
     - cluster
     - detailed placement, before repair
     - -102.8
     - -5,101
     -
     -
     -
     - 72,292 (die 99,650)
     - cluster-place-1
   * - cluster-place-2
     - cluster
     - detailed placement, repaired
     - +103.2
     - 0
     -
     -
     -
     - 72,287 (die 99,650)
     - cluster-place-1
   * - cluster-place-3
     - cluster
     - detailed placement, repaired, with spares
     - +100.0
     - 0
     -
     -
     -
     - 72,398 (die 99,650)
     - cluster-place-1
   * - lane-route-1
     - lane
     - GDS, sign-off timing and layout
     - +28.7
     - 0
     - -3.1 at FF (3 endpoints)
     - 0 (global route)
     - 0
     - 4,542 (core 8,250)
     - lane-route-1
   * - lane-route-2
     - lane
     - GDS, ``SIGNOFF PASS``
     - +27.7
     - 0
     - +7.0 at FF
     - 0 (global route)
     - 0
     - 4,559 (core 8,250)
     - lane-route-2
   * - cluster-route-1
     - cluster
     - global route, stock repair
     - -67.5
     -
     - +3.7 at FF
     - 0 (global route)
     -
     - 72,937 (die 99,650)
     - cluster-route-1
   * - cluster-route-1, SLVT
     - cluster
     - global route, SLVT for repair
     - +100.1
     - 0
     - +4.9 at FF
     - 0 (global route)
     -
     - 72,924 (die 99,650)
     - cluster-route-1
   * - cluster-route-2
     - cluster
     - global route, stopped
     - -629.5 (after the tree)
     - -29,465
     -
     - not converged
     -
     -
     - cluster-route-2
   * - lane-route-3
     - lane
     - GDS, sign-off fails on 26 slew pins at FF
     - +25.6
     - 0
     - +4.0 at FF
     - 0 (global route)
     - 0
     - 4,562 (core 8,737)
     - lane-route-3
   * - lane-route-3, ECO
     - lane
     - GDS, ``SIGNOFF PASS``
     - +27.3
     - 0
     - +4.0 at FF
     - 0 (global route)
     - 0
     - 4,563 (core 8,737)
     - lane-route-3
   * - cluster-route-3
     - cluster
     - GDS, ``SIGNOFF FAIL`` (16 groups passed)
     - +69.7
     - 0
     - -15.0
     - 0 (global route)
     - 1,494 routing markers
     -
     - cluster-route-3
   * - cluster-route-4
     - cluster
     - GDS, ``SIGNOFF FAIL``
     - -21.7
     - -87.1
     - +1.2 at FF
     - 0 (global route)
     - 1,353 routing markers, 46 in the drc group
     - 5,596 (die 104,632)
     - cluster-route-4
   * - cluster-xbar-1
     - cluster
     - global route, first detailed routing pass
     - +104.4 on global routes
     -
     - +15.0 at FF on global routes
     - 0 (global route)
     - 35,209 markers after the first pass
     -
     - cluster-xbar
   * - cluster-xbar-3
     - cluster
     - global route
     - +100.7 on global routes
     -
     - +15.0 at FF on global routes
     - 0 (global route)
     -
     -
     - cluster-xbar
   * - cluster-xbar-4
     - cluster
     - global route
     - +100.2 on global routes
     -
     - +8.0 at FF on global routes (scan paths)
     - 0 (global route)
     -
     -
     - cluster-xbar
   * - cluster-route-5
     - cluster
     - GDS, ``SIGNOFF FAIL`` without drc and the RTL benches
     - +71.3
     - 0
     - +7.8 at FF
     - 0 (global route)
     - 322 routing markers, 4 LVS shorts
     - 5,531 (die 104,632)
     - cluster-route-5
   * - cluster-xbar-5
     - cluster
     - global route, stopped by GRT-0116
     - +100.9 after placement
     -
     - 3,548 hold buffers at the tree
     - 1 (global route)
     -
     -
     - cluster-xbar
   * - lane-b0-eco-1
     - lane B0
     - GDS, ``SIGNOFF FAIL`` on frozen M1 and record
     - +27.3
     - 0
     - +4.0 at FF
     - 0
     - 8 nets rerouted, 0 cells added, moved or resized
     -
     - lane-b0-eco-1
   * - lane-b0-eco-2
     - lane B0
     - GDS, frozen, routing, lvs, equiv, slack and drc groups pass
     - +27.3
     - 0
     - +4.0 at FF
     - 0
     - 8 nets rerouted, 2 new VIA12 on the spare outputs, 0 cells added, moved or resized
     -
     - lane-b0-eco-2
   * - cluster-b0-eco-1
     - cluster B0
     - held route, equiv and frozen pass, slack and routing fail
     - -30.0
     - -109.5
     - +7.5 at FF
     - 0
     - 24 gates and 6 flops from A0's spares, 57 nets rerouted, arbitration reserve +23.1 ps
     -
     - cluster-b0-eco-1
   * - cluster-pdn-a
     - cluster
     - detailed route, 11 passes (setup repair aimed at 100 ps)
     - +102.8 on global routes
     -
     - +8.0 at FF on global routes
     - 0 (global route)
     - 63 routing markers
     -
     - cluster-route-6
   * - cluster-route-6
     - cluster
     - GDS and routed ECO, ``SIGNOFF FAIL`` on routing and lvs without drc and the RTL benches
     - +110.3 (base +84.9)
     - 0
     - +7.7 at FF (base +3.7)
     - 0 (global route)
     - 3 routing markers, 1 LVS short (base 25 and 3), base drc pass
     - 5,468 (die 104,632)
     - cluster-route-6
   * - cluster-stacks-1
     - cluster
     - cluster-route-6's ECO variant with three supply stacks dropped, every layout group passes without the RTL benches
     - +110.3
     - 0
     - +7.7 at FF
     - 0 (global route)
     - 0 routing markers, LVS clean, drc pass
     - 5,468 (die 104,632)
     - cluster-stacks-1
   * - cluster-route-7
     - cluster
     - GDS and routed ECO with B0 spares, ``SIGNOFF PASS`` with ``--record``, all 30 groups in one run
     - +102.9 (base +93.4 in the flow's report)
     - 0
     - +1.5 at FF
     - 0 (global route)
     - 0 routing markers, LVS clean, drc pass (base 64 markers)
     - 5,475 (die 104,632)
     - cluster-route-7
   * - cluster-b0-eco-2
     - cluster B0
     - metal-only ECO on cluster-route-7, ``SIGNOFF FAIL`` on electrical and lvs without drc and the RTL benches
     - +36.0 (arbitration +63.8, flow's report)
     - 0
     - +1.5 at FF (flow's report)
     -
     - 6 LVS shorts from 18 held-route markers
     - 5,475 (die 104,632)
     - cluster-b0-eco-2
   * - cluster-b0-eco-3
     - cluster B0
     - metal-only ECO on cluster-route-7 with a reset tap for each force copy, electrical passes (only group run)
     - +36.0 (arbitration +63.3, flow's report)
     - 0
     - +1.5 at FF (flow's report)
     -
     - 19 held-route markers
     - 5,475 (die 104,632)
     - cluster-b0-eco-3
   * - cluster-b0-eco-4
     - cluster B0
     - held route in rounds with the pad rule, stopped before its final report
     -
     -
     -
     -
     - 15, 8 and 16 held-route markers in three rounds
     -
     - cluster-b0-eco-4
   * - cluster-route-8
     - cluster
     - cluster-route-7 from its global route with the base route ended at pass 9, stopped in the ECO stage's detailed route
     -
     -
     -
     - 0 (global route)
     - 100 markers after the base route, 63 after five ECO passes
     -
     - cluster-route-8
   * - cluster-b0-eco-5
     - cluster B0
     - metal-only ECO on cluster-route-7, held route in two rounds, ``SIGNOFF FAIL`` on routing and drc alone
     - +35.0 (+35.8 flat, arbitration +57.8)
     - 0
     - +1.5 at FF
     -
     - 19 corner-spacing markers (routing), 18 in drc, LVS clean
     - 5,475 (die 104,632)
     - cluster-b0-eco-5
   * - signoff-clean-1
     - lane and cluster
     - ``make -j3 signoff`` from an empty build folder, A0 lane and cluster ``SIGNOFF PASS`` with ``--record`` in 4 h 18 min, B0 levels by hand
     - +102.9 (+46.7 flat)
     - 0
     - +1.5 at FF (+1.4 flat)
     - 0 (global route)
     - 0 routing markers, LVS clean, drc pass
     - 5,475 (die 104,632)
     - signoff-clean-1
   * - cluster-stacks-2
     - cluster
     - signoff-clean-1's global route with the straps' stacks left out of the response select bands, detailed route, final report and IR drop only
     -
     -
     -
     - 0 (global route)
     - 0 markers after pass 9, against 64 after pass 10
     -
     - cluster-stacks-2
   * - cluster-b0-eco-6
     - cluster B0
     - metal-only ECO on signoff-clean-1's cluster, held route with keep-outs at the splice's markers, round 2 of 4 kept
     - +27.3 (arbitration +58.3, flow's report)
     - 0
     - +1.5 at FF (flow's report)
     -
     - 14 splice markers and 6 in the scratch session
     - 5,475 (die 104,632)
     - cluster-b0-eco-6
   * - lane-b0-eco-3
     - lane B0
     - metal-only ECO on signoff-clean-1's lane, held route with the A0 wiring FIXED, ``SIGNOFF PASS``
     - +27.3
     - 0
     - +4.0 at FF
     - 0
     - 8 nets rerouted, 2 new VIA12 on the spare outputs, clean
     - 3,500 (die 8,944)
     - cluster-b0-eco-7
   * - cluster-b0-eco-7
     - cluster B0
     - metal-only ECO on signoff-clean-1's cluster, held route with the A0 wiring FIXED in two rounds, ``SIGNOFF PASS``
     - +27.1 (+28.0 flat, arbitration +71.2)
     - 0
     - +1.5 at FF (+1.4 flat)
     - 0
     - 56 nets rerouted, 0 cells added, moved or resized, clean, LVS clean
     - 5,475 (die 104,632)
     - cluster-b0-eco-7
   * - release-probe-1
     - lane, cluster, lane B0 and cluster B0
     - ``signoff run --release`` on signoff-clean-1's A0 and cluster-b0-eco-7's B0 databases, ``SIGNOFF PASS`` at all four
     - +27.3, +102.9, +27.3, +27.1
     - 0
     - +4.0, +1.5, +4.0, +1.5 at FF
     -
     - clean at all four, every recorded figure equal
     -
     - release-probe-1
   * - release-1
     - lane, cluster, lane B0 and cluster B0
     - release 1.0: ``make -j3 signoff SIGNOFF_RECORD=--release`` from an empty build folder at commit 2b6b541, ``SIGNOFF PASS`` at all four and the project checks of both revisions in 4 h 25 min
     - +27.3, +102.9, +27.3, +27.1 (+46.7 and +28.0 flat)
     - 0
     - +4.0, +1.5, +4.0, +1.5 at FF (+1.4 flat)
     - 0 (global route)
     - clean at all four, every recorded figure equal
     - 5,475 (die 104,632)
     - release-1
   * - b0-pads-1
     - lane B0 and cluster B0, on A0 built again
     - both B0 levels built again with every new access via inside its pin (release 1.0's B0 cluster had 13 of 19 past), ``SIGNOFF PASS`` at all four, layer comparison below V1 clean at both B0 levels
     - +27.3, +102.9, +27.3, +37.8 (+46.7 and +38.6 flat)
     - 0
     - +4.0, +1.5, +4.0, +1.5 at FF (+1.4 flat)
     - 0 (global route)
     - clean at all four
     - 5,475 (die 104,632)
     - b0-pads-1
   * - signoff-clean-2
     - lane, cluster, lane B0 and cluster B0
     - ``make -j3 signoff SIGNOFF_RECORD=--release`` from an empty build folder at commit 8fe80ef, with the B0 flows of b0-pads-1, ``SIGNOFF PASS`` at all four and the project checks of both revisions in 3 h 23 min, then ``make handoff``
     - +27.3, +102.9, +27.3, +37.8 (+46.7 and +38.6 flat)
     - 0
     - +4.0, +1.5, +4.0, +1.5 at FF (+1.4 flat)
     - 0 (global route)
     - clean at all four, every recorded figure equal, layer comparison below V1 clean at both B0 levels
     - 5,475 (die 104,632)
     - signoff-clean-2
