lane-route-2: lane signed off
=============================

This run rebuilt the lane from synthesis with the fixes of lane-route-1 and
is the lane that the cluster uses. ``signoff run signoff/lane.toml`` (every
group, both modes, SS, TT and FF) ended in ``SIGNOFF PASS lane``, and its
figures are recorded in runs/signoff.csv.

A first attempt at the fixes raised the flow's hold margin from 10 to 20 ps.
Repair after the tree then found 3,097 endpoints short and inserted 3,068
hold buffers, mostly on scan inputs between neighbouring flops, for 6.1% more
cell area. That run was stopped in detailed routing. The margin went back to
10 ps, and the flow's constraints instead give the three SRAM clock pins
20 ps of hold uncertainty, 12 ps above sign-off's. Repair then inserted 557
hold buffers after the tree and 70 at global route.

Report lines::

    [INFO RSZ-0032] Inserted 557 hold buffers.        (after the tree)
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 23.94                              (ORFS final report, SS)
    PASS  slack        48 of 48 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path at SS is still the response tag into the load-queue
slot clock gates, at +27.7 ps::

    Startpoint: rsp_tag[1] (input port clocked by clk)
    Endpoint: u_load_queue/g_slot[4].u_gate/u_icg
    Path Group: clk
                                            0.0277   slack (MET)

The worst hold path is an SRAM address at FF, at +7.0 ps::

    Startpoint: u_bank1/access_row[1]$_DFF_P_
    Endpoint: u_bank1/u_sram/u_ram (rising edge-triggered flip-flop clocked by clk)
                                            0.0070   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-route-1
     - lane-route-2
   * - Worst setup slack, func SS
     - +28.7 ps
     - +27.7 ps
   * - Worst hold slack
     - -3.1 ps at FF
     - +7.0 ps at FF
   * - Slew misses at SS
     - 51
     - 0
   * - Unannotated nets
     - 64
     - 0
   * - Clock latency, skew, slew at SS
     - 229 ps, 38 ps, 54 ps
     - 230 ps, 37 ps, 48 ps
   * - Port register skew
     - 19.5 ps
     - 19.8 ps
   * - Utilization
     - 55.5%
     - 55.7%
   * - Placed instances
     - 23,226
     - 23,449
   * - Power (workload, TT)
     - not run
     - 23.5 mW, 15.7 mW of it the SRAMs' estimate

runs/lane_routed.png shows the routed lane by unit, with fill and tap cells
left out.

What is an estimate or unchecked: paths that touch the SRAMs use their
typical-only views with a 10% derate, and the SRAMs' power is what their
Liberty states. The lane's utilization rose from 52.2% at placement to 55.7%
with the clock tree and the hold buffers. The scan shift simulation and the
target checks on this database are recorded with the project scripts.
