lane-b0-eco-1: the B0 stall change on the routed A0 lane
=========================================================

This run made the B0 lane master from the routed A0 lane of lane-route-3
with the stages of flow/lane_b0, on three threads in a scratch folder.

Cause and fix
-------------

The specification places the change beside the compare
``store_stall_level_reached``, but the A0 layout has no such net. Synthesis
folded the stall level into the issue logic, and the floorplan's dead logic
removal took the kept but unread nets away. The stall enters the issue
logic at two gates, ``u_execute/_0883_`` (AOI21) and ``_0748_`` (AO21), which
both take the inverted carry into bit 2 of the store count plus the results
in flight. A stall at 7 entries is the same compare with a carry in of 1, so
two spares of the cluster ``spare_stall`` build the new carry and both gates
move one input to it.

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
   * - ``spare_stall_0`` (NAND2)
     - Drives ``u_execute/store_stall_b0_low_any``, the OR of bit 0 of both counts
   * - ``spare_stall_9`` (OAI21)
     - Drives ``u_execute/store_stall_b0_carry`` from bit 1 of both counts and the NAND2
   * - ``_0883_/A2``, ``_0748_/A2``
     - Move from ``_0184_`` to the new carry

Moving ``_0883_`` alone failed equivalence on 71 registers. The touched nets
lose their wires, a scratch session from the DEF routes them with every
other net held as fixed shapes, and a splice puts their wiring back, which
fails if any other net differs from A0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - B0 synthesis (``lane-b0-synth``)
     - 86
   * - Patch, held route, splice, final report and GDS (``lane-b0-eco``)
     - 434
   * - Views, one corner a session (``lane-b0-views``)
     - 260
   * - Sign-off, every group but bench, coverage and mutants
     - 1,370
   * - Bench, coverage and mutants
     - 173

Sign-off
--------

``signoff run signoff/lane_b0.toml`` ends ``SIGNOFF FAIL`` with 25 groups
passed, and frozen and record failed::

    FAIL  frozen       5 of 6 items passed, 141 s
        fail layer/M1: 8 changes: spare_stall_tied (VIA12 new at 21.789 44.667), store_count[1]
        (VIA12 new at 16.983 43.551), u_execute._0040_ (VIA12 new at 21.285 44.361), ...
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  slack        48 of 48 items passed, 389 s
    PASS  drc          3 of 3 items passed, 1361 s
    PASS  goals        4 of 4 items passed, 0 s
        note: nets_rerouted = 8, with no bound

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (lane-route-3)
     - B0
   * - cells_added, cells_moved, cells_resized
     -
     - 0, 0, 0
   * - nets_rerouted
     -
     - 8
   * - Setup at SS, hold at FF (ps)
     - +27.3, +4.0
     - +27.3, +4.0
   * - Stall reserve at SS (scripts/check_targets.py lane, ps)
     - +290.0
     - +290.2
   * - IR drop on VDD
     - 0.48%
     - 0.48%
   * - Free spares
     - 518 of 23,503 (2.20%)
     - 516 of 23,503 (2.20%)

The frozen miss is real. The router gave the rerouted nets new pin access
points, so 31 VIA12 are new and 29 are gone, and 5 of the new and 10 of the
removed ones have M1 enclosures past the pin shapes. The two spare outputs
had no via in A0 and need one in any ECO, although their enclosures lie
inside the pins. The record group fails because runs/signoff.csv has no
lane_b0 row, which only a ``--record`` run writes.

What was not run
----------------

The stages ran through flow/lane_b0/lane_b0.mk alone, not yet through the
root Makefile. The scan shift simulation, flat timing and the cluster with
the B0 lane views were not run, and neither was ``function-lane-b0-on-a0``
with the new configuration. Spacing to the held clock wires' non-default
rules was judged only by the LEF's spacing in sign-off's drc.
