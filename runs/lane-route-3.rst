lane-route-3: lane sized for 52% and buses kept together
=======================================================

This run rebuilt the lane from synthesis to settle the two lane targets that
lane-route-2 missed, and is the lane that the cluster uses from here on.

Cause
-----

lane-route-2 held 3,496 um\ :sup:`2` of cells once routed, with the clock
tree, 557 hold buffers after the tree and 70 at global route, where the plan
counted 3,100. Its utilization was 52.2% at placement but 55.3% routed. Its
port script sorted each group by bus name and then by bit, so the sort by bit
came last and the bits of the buses in one group interleaved. 17 of 36 buses
were split.

Fix
---

The outline was corrected to the routed cell area. At 52% the core needs
8,770 um\ :sup:`2`, which at 1.5:1 is 282 rows, so the lane is now
115.83 x 77.22 um (``flow/lane/config.mk``). The port script sorts by bit
first and then by bus name, and since Tcl's ``lsort`` is stable each bus ends
up in one ascending run (``flow/lane/pins.tcl``). The cluster follows the
lane's size, with lanes 121.392 um apart and 5.562 um channels.

From ``scripts/check_targets.py lane`` on the routed lane::

    utilization: 52.2% (cells 3499 um2, macros 1063 um2, core 8737 um2) ... target 52% +- 3 points: pass
    outline: 115.83 x 77.22 um, ratio 1.500, target 1.5 +- 1%: pass
    bus order: 36 of 36 buses in one run, lowest bit west: pass
    b0 stall reserve: ... worst setup slack 290.0 ps ... at least 100 ps at SS: pass

Sign-off of the routed lane before the ECO failed on slew alone::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/FF: 26 pins over; worst u_execute/u_regfile/_3839_/A 0.3252 ns (at most 0.32)
    SIGNOFF FAIL lane (not signed off): 26 passed; failed: electrical

The 26 pins hang on two register-file select nets of 97 and 99 loads, each
driven by a BUFx10 that placement inserted, and they miss the fast corner's
320 ps limit by up to 5.2 ps. The flow repaired slew on global-route
estimates, which read these nets short. ``flow/lane/eco.tcl`` repairs them on
the routed database as a stage of its own (variant ``eco``), and the
variant's final database is the lane that the cluster and sign-off read.

ECO
---

``make -C flow lane-eco`` read the routed lane with its extraction at both
corners, ran ``repair_design`` on it, legalized only the new cells and routed
their nets again::

    ECO: before: 26 slew and 0 capacitance misses
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    ECO: 6 nets to route again
    [INFO DRT-0199]   Number of violations = 610.
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Only six nets lost their wires, but the incremental global route wrote guides
for every net, and the detailed router then worked over the whole lane for
about 20 minutes, with 610 markers after its first pass. So this ECO is not
metal-only and may have moved other wires. That is acceptable before tape-out
but not for the B0 change, whose ECO must hold every unchanged wire.

The lane views written from the ECO database differ from those written
before it by at most 1.2 ps in any table value, and the abstract is the same.
The cluster of cluster-route-3 was placed and routed with the views from
before the ECO, and is timed at sign-off with the views from after it.

The lane's stages are repeatable. A second build from synthesis at eight
threads gave the same databases, stage by stage, as the first (for example
``5_3_fillcell 6631b8115c54513931bf`` in both).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-route-2
     - lane-route-3, before the ECO
     - lane-route-3, after the ECO
   * - Outline
     - 112.59 x 75.06 um
     - 115.83 x 77.22 um
     - 115.83 x 77.22 um
   * - Utilization, routed
     - 55.3%
     - 52.2%
     - 52.2%
   * - Buses in one run
     - 19 of 36
     - 36 of 36
     - 36 of 36
   * - Worst setup slack, func SS
     - +27.7 ps
     - +25.6 ps
     - +27.3 ps
   * - Worst hold slack
     - +7.0 ps
     - +4.0 ps
     - +4.0 ps
   * - Slew misses at FF
     - 0
     - 26
     - 0
   * - Wire length
     - 137,295 um
     - 133,442 um
     - 133,472 um
   * - Power (workload, TT)
     - 23.5 mW
     - 23.5 mW
     - 23.5 mW
   * - Clock latency and skew at SS
     - 230 ps, 37 ps
     - not recorded
     - 230 ps, 41 ps
   * - Static IR drop
     - passes
     - passes
     - 0.48% (3.3 mV)

What was not checked: the SRAM paths rest on typical-only views, as in
lane-route-2, and the ECO's reroute of the whole lane was not compared wire
by wire with the database before it.
