cluster-route-4: cluster with renamed trunk cells and margins
=============================================================

This run rebuilt both levels from a clean build folder through ``make -j2
signoff``. The lane came out as in lane-route-3 with its ECO and signed off
again, so the cluster took the same lane views. The cluster changes answer
the faults of the first full sign-off run on cluster-route-3.

What changed
------------

The trunk buffers of ``flow/cluster/clock_trunk.tcl`` had the names of the
nets they drive (``clock_root``, ``clock_feed_*``, ``clock_branch_*``). Yosys
stopped on the exported netlist at ``clock_branch_e``, which took gatesim,
equiv, rtl, structure and crossings out of sign-off, and the extraction left
28 nets partly annotated, which stopped flat timing and the target check.
Each buffer is now named ``<net>_buffer`` and keeps the net's name for its
output, and the delay stages of ``flow/cluster/clock_balance.tcl`` drive nets
named ``<stage>_net``.

The scan ports of the link chain, ``scan_in[8]`` and ``scan_out[8]``, were
timed on the core clock in shift mode and missed setup by about 4.28 ns, since
that chain shifts on ``link_clk``. The constraints now time chains 0 to 7 on
``clk`` and the last chain against the link clock.

``test_mode`` drove the eight lanes and the reset bypass straight from its
port at 886 ps of slew, because the resizer passes over a net that case
analysis holds constant. ``flow/cluster/place_repair.tcl`` now buffers the
port first and repairs that net with the case analysis lifted. The repair
missed the new net when it ran after ``repair_timing`` in the same session,
so it comes first.

Between global routing and sign-off cluster-route-3 lost about 20 ps of hold
and gained about 700 slew pins. The flow now repairs with 20% slew and load
margins and a hold margin of 15 ps above the 8 ps uncertainty. The tree
builder no longer gives the gated trees double spacing, since in
cluster-route-3 the roots of its 211 ruled clock nets stood among the markers
in the crossbar block.

Placement and clock tree
------------------------

Placement repair ended at +100.5 ps at SS on ideal clocks, and the slew
repair of the buffered ``test_mode`` net left no pin over its limit. The
trunk had 27 buffers and left 103 nets to the tree builder, and 15 delay
stages of about 23.6 ps balanced the top's registers to the lanes::

    Clock balance: slow lane pins 355.9 to 360.4 ps, lane insertion 208.7 ps, target 567.7 ps
    Clock balance: slow top registers 553.8 to 594.9 ps, mean 569.0 ps, against the lanes' 567.7 ps
    Clock balance: fast lane pins 228.7 to 231.5 ps, lane insertion 130.1 ps, target 360.6 ps
    Clock balance: fast top registers 340.7 to 376.8 ps, mean 350.9 ps, against the lanes' 360.6 ps
    [INFO RSZ-0032] Inserted 4793 hold buffers.

The hold margin of 15 ps took 4,793 buffers against 1,973 at 5 ps.

Global routing
--------------

Global routing had no overflow, and the repair on global routes met the
reserve in its second round::

    Total          5372197       1133522           21.10%             0 /  0 /  0
    Global route repair: round 1 starts at setup 63.6 ps, arbitration 63.6 ps
    Global route repair: round 2 starts at setup 100.3 ps, arbitration 100.3 ps
    Timing summary: slow setup 100.3 ps, hold 24.4 ps
    Timing summary: fast setup 366.9 ps, hold 15.0 ps
    Timing summary: arbitration and select 100.3 ps at the slowest corner, reserve 100 ps, kept

Detailed routing
----------------

Detailed routing kept the end iteration of 10, so it ran eleven passes on
eight threads. The markers and the time of each pass were:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 36,397
     - 18.9
   * - 1
     - 19,361
     - 19.8
   * - 2
     - 18,458
     - 15.4
   * - 3
     - 7,441
     - 21.0
   * - 4
     - 5,002
     - 14.8
   * - 5
     - 3,610
     - 10.0
   * - 6
     - 2,780
     - 7.6
   * - 7
     - 2,358
     - 7.7
   * - 8
     - 2,024
     - 10.1
   * - 9
     - 1,681
     - 12.8
   * - 10
     - 1,353
     - 18.4

Passes 0 to 4 shared the machine with a second router on six threads, an
experiment from the same global route with an end iteration of 30, which
was stopped after its third pass to free the cores. Its first three passes
gave the same markers as this run.

Routing took 2 hours and 44 minutes and ended with 1,353 markers and no
antenna violations. The database with its markers went on to fill, the final
report and GDS, so that sign-off could count them.
