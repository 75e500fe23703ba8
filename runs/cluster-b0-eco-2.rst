cluster-b0-eco-2: the top's B0 change on cluster-route-7
========================================================

This run built the top's B0 change, the DMA's forced cycle after four
losses, as a metal-only ECO on the routed ECO variant of cluster-route-7,
with ``make cluster-b0-eco`` of commit 4213fd4 on three threads in a scratch
folder, and with the B0 lane master of flow/lane_b0 inside. It is the
routed trial of the spares that design review row P5 asked for.

Mapping
-------

The patch took 19 gates and 6 flops from A0's spares and added, moved or
resized no cell::

    B0 ECO: spare spare_path_0_0 (OR2x2) for head_request[0], 1.62 um from u_xbar_request/head_valid\[0\]$_SDFF_PN0_
    B0 ECO: spare spare_force_0_1 (NAND3x1) for dma_force next of lanes 0 and 1, 0.81 um from spare_force_0_0
    B0 ECO: 143225 cells unchanged, 850 spares left free
    Splice: 245 A0 vias on M1 kept, 19 new
    Splice: every other net keeps its A0 wiring

Each lane's request takes one OR2x2 of head_valid's QN and its pair's force
copy. Seven of the eight OR2s stand 0.8 to 8.6 um from their register. Lane
1's came from the DMA's group, 19.8 um away, because lane 1's register moved
after the spares were placed. Each force copy's next-state NAND3 stands
under 1 um from its flop. 53 nets were routed with every other net held, and
the held route's scratch session left 18 markers of its own.

Timing
------

The flow's final report on the B0 database, at SS on the extracted layout::

    Timing summary: slow setup 36.0 ps, hold 7.1 ps
    Timing summary: fast setup 318.6 ps, hold 1.5 ps
    Timing summary: arbitration and select 63.8 ps at the slowest corner, reserve 100 ps, short

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-b0-eco-1 (cluster-route-5)
     - cluster-b0-eco-2 (cluster-route-7)
   * - Spares taken
     - 24 gates, 6 flops
     - 19 gates, 6 flops
   * - A0 arbitration path
     - +71.3 ps
     - +102.9 ps
   * - B0 arbitration path
     - +23.1 ps
     - +63.8 ps
   * - B0 setup at SS
     - -30.0 ps
     - +36.0 ps
   * - Free spares after B0
     - 842 (2.13%)
     - 850 (2.20% of 38,635)

The change costs 39.1 ps on the arbitration path once routed, against
16.4 ps on the placed database's estimates and about 100 ps on the old
spares. B0 spends the reserve that A0 keeps for it, and the worst path
keeps 36.0 ps.

Sign-off
--------

``signoff run signoff/cluster_b0.toml`` with every group but drc, the
benches, coverage, mutants, goals and record, on four threads::

    PASS  equiv        6 of 6 items passed, 243 s
    PASS  frozen       7 of 7 items passed, 324 s
    PASS  slack        33 of 33 items passed, 619 s
    FAIL  electrical   11 of 13 items passed, 613 s
        fail slew/func/SS: 1 pins over; worst spare_force_2_1/B 0.3324 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed, 886 s
        fail shorts: 6 shorts: VDD to u_xbar_request/dma_loss_count_1_next, VSS to spare_force_0_0_scan, ...

Equiv and frozen pass, so the patch is the B0 RTL and only metal and vias
changed, and setup and hold pass in every mode and corner. Two faults
remain. The four force copies' NAND3s shared one reset tap, chosen nearest
the DMA head, and the farthest copy's pin sees 332 ps of slew at SS.
flow/cluster_b0/eco.tcl now gives each copy the reset tap nearest to it;
that version was started on the same A0 database (scratch folder b0s2) and
had not finished when this was written. The six LVS shorts come from the 18
markers that the held route left among A0's fixed wires in the dense centre,
which the splice carries into the database. The held route needs either
more passes or room: the touched nets' guides run through the same
crowded tiles as A0's own wires.

What went unchecked
-------------------

The drc, ir, routing, gatesim and rtl groups and the benches had not run or
not ended on this database when this was written, and flat timing of B0
did not run. The second version with a reset tap for each copy had not
ended.
