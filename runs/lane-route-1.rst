lane-route-1: first routed lane
===============================

This run took the lane from the placed database of lane-place-1 through its
own clock tree, routing, fill and GDS, and ran ``signoff --only
timing,layout`` and ``--only logic`` on the result. It decided the settings of
the next run, lane-route-2.

The clock tree is BUFx12 on M4 and M5 (``flow/lane/pre_cts.tcl``). Before the
tree is built, the three SRAM clock pins come off the clock net, and after it
each goes onto the nearest register leaf (``flow/lane/post_cts.tcl``), so that
the tree builder does not give the SRAMs a tree of their own. The 4,082
register sinks then arrive between 230 and 275 ps at SS, and the SRAMs at 275
to 283 ps. The port budgets are read again against the built tree before
timing repair. The trial tree of lane-place-1 had left the path from
``rsp_tag`` to the load-queue slot clock-gate enables at -5.7 ps. Here repair
after the tree ended at +1.1 ps on it with five threshold swaps, and with a
20 ps setup margin global routing ended at +20.2 ps.

Report lines::

    [INFO GRT-0096] Final congestion report: ... Total  945349  233847  24.74%  0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 29.13                       (ORFS final report, SS)
    fail hold/func/FF: -0.003123 ns (at least 0), u_bank1/access_row[6]$_DFF_P_/QN to u_bank1/u_sram/u_ram/addr_in[6]; 3 of 8316 endpoints miss
    fail slew/func/SS: 51 pins over; worst u_execute/u_datapath/_10296_/A 0.3462 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    fail SS: 64 of 22756 loaded nets have no or partial parasitics (unrouted or open?): spare_6_tie, ...
    error run: yosys exited with 1: ... ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already created

Four faults came out of the sign-off run, each with its cause and fix.

The spare clusters named both their tie cell and its net ``spare_N_tie``. The
SPEF reader took the net's nodes for pins of the cell, so 64 nets went
unannotated, and Yosys refused the final netlist, which stopped power, IR,
equivalence, structure and crossings. The tie net is now ``spare_N_tied``, at
both levels.

The scan stitch moved each ``scan_out`` port onto the chain's last flop and
left the port's TIELO cell driving a dangling net of the port's name. The
written netlist therefore shorted the tie to the port, which the scan shift
simulation showed as ones reading unknown. The port also had no buffer. The
stitch now removes a tie whose net nothing reads and gives each ``scan_out``
a BUFx2 of its own.

Fifty-one datapath and register-file pins were up to 26 ps over the 320 ps
slew limit after extraction, although repair at global route had met it. The
flow now repairs slew and capacitance with a 20% margin.

Three SRAM address pins of bank 1 missed hold at FF by up to 3.1 ps. The SRAM
clock pins hang on leaves up to 30 um from their drivers, and the flow's
estimate with a 10 ps margin did not cover the gap. The hold margin is now
20 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-1
     - lane-route-1
   * - Worst setup slack, func SS
     - +44.9 ps (ideal clocks)
     - +28.7 ps
   * - Worst hold slack
     - -2.6 ps at FF (ideal clocks)
     - -3.1 ps at FF (3 endpoints)
   * - Clock latency and skew at SS
     -
     - 229 ps mean, 38 ps skew
   * - Global route overflow, DRC
     -
     - 0, 0
   * - Utilization
     - 52.2%
     - 55.5% (415 hold buffers and the tree)
   * - Wire length
     -
     - 135,965 um

Not run on this database: the function group, DRC and LVS decks, power and IR
(stopped by the netlist fault), the equivalence and structure checks (same
cause), and the project's own scripts.
