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

Sign-off
--------

``make -j2 signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` signed off the
lane again (``SIGNOFF PASS lane: 27 passed``, setup +27.3 ps at SS and hold
+4.0 ps at FF, as in lane-route-3) and then ran ``signoff run signoff/cluster.toml`` on the finished top. Every
cluster group now reports a figure. The renamed trunk lets gatesim, equiv,
rtl and structure pass, and the extraction annotates every net, so
parasitics, ir, power, flat timing and the target check run::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
    FAIL  slack        32 of 33 items passed
        fail setup/func/SS: -0.021724 ns (at least 0), u_xbar_request/head_valid[0]$_SDFF_PN0_/QN to u_lane6/bank1_wdata[22]; 11 of 13400 endpoints miss, by 0.08706 ns in all
    FAIL  clocks       14 of 16 items passed
    FAIL  lvs          6 of 7 items passed
        fail shorts: 29 shorts
    FAIL  routing      3 of 25 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 8 items passed
        fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (207.43, 105.85) in vpu_cluster, ...
        note: the deck ran on 216 of the die's 1078 windows; --seed draws others
    SIGNOFF FAIL cluster (not signed off): 22 passed; failed: crossings, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The drc group ran the deck on 216 of 1,078 windows and found 46 spacing
misses on M4, M5, V4 and V6 of rules that the kit's own blocks keep. The
first it prints lie in the crossbar block, near the routing markers. The cluster's figures went to runs/signoff.csv.

The crossings group failed in that run on 1,255 crossings that
signoff/cluster.toml did not list. The link FIFOs' Gray pointers, the
link-open level and the two resets are now listed with their schemes, and
``signoff run signoff/cluster.toml --only crossings`` on the same netlist
passes 8 of 8 items.

Hold now passes at every corner and mode, with +1.2 ps at FF on a spare
flop into a scan input, and shift setup passes with +648 ps at SS. Setup at
SS misses on the arbitration path. It read +100.3 ps on global routes and
-21.7 ps on the extracted top, so detailed routing in the crossbar block cost
about 122 ps where cluster-route-3 lost 30 ps. The worst path ends in a
grant buffer of fanout 47 and an AO22 and OR3 into u_lane6. Here it is as
build/signoff/cluster/timing/func/SS/setup.rpt gives it, with its clock
paths left out::

    Fanout   Cap    Slew    Delay    Time   Description
                   0.0193  0.0014  0.6089 ^ u_xbar_request/head_valid[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_SL)
     2     1.4834  0.0280  0.0538  0.6627 ^ u_xbar_request/head_valid[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
    16    36.5310  0.1109  0.0465  0.7092 ^ u_xbar_request/place10297/Y (BUFx4_ASAP7_75t_SL)
     2     8.3464  0.1099  0.1106  0.8198 v u_xbar_request/_18992_/Y (NOR2x1_ASAP7_75t_SL)
     6     7.1478  0.0411  0.0624  0.8823 v u_xbar_request/place9176/Y (BUFx2_ASAP7_75t_L)
     3     2.3199  0.0333  0.0566  0.9388 v u_xbar_request/g_bank[13].u_arbiter/_116_/Y (OR5x1_ASAP7_75t_SL)
     2     1.6512  0.0119  0.0289  0.9677 v u_xbar_request/g_bank[13].u_arbiter/rebuffer18129/Y (BUFx3_ASAP7_75t_L)
     1     0.8487  0.0199  0.0480  1.0157 v u_xbar_request/g_bank[13].u_arbiter/_117_/Y (OR3x1_ASAP7_75t_R)
     3     4.1802  0.0427  0.0429  1.0586 v u_xbar_request/g_bank[13].u_arbiter/_124_/Y (AO21x1_ASAP7_75t_L)
     2    22.9015  0.1789  0.0932  1.1518 ^ u_xbar_request/g_bank[13].u_arbiter/_169_/Y (INVx2_ASAP7_75t_R)
     1     8.1534  0.0363  0.0699  1.2218 ^ u_xbar_request/place9028/Y (BUFx5_ASAP7_75t_L)
    47    40.4350  0.0462  0.0494  1.2711 ^ u_xbar_request/wire17890/Y (BUFx16f_ASAP7_75t_R)
     1     1.6824  0.0375  0.1131  1.3842 ^ u_xbar_request/_16885_/Y (AO22x1_ASAP7_75t_R)
     1     9.6262  0.1518  0.0877  1.4719 ^ u_xbar_request/_16889_/Y (OR3x1_ASAP7_75t_R)
     1     3.8845  0.0328  0.0566  1.5285 ^ place8311/Y (BUFx2_ASAP7_75t_L)
                   0.0333  0.0022  1.5307 ^ u_lane6/bank1_wdata[22] (vpu_lane)
                                   1.5090   data required time
                                  -0.0217   slack (VIOLATED)

The inverter of bank 13's grant drives 22.9 fF at 179 ps of slew, and the
OR3 before the lane pin drives 9.6 fF at 152 ps, both into long wires.
Sizing and buffering them is the repair for an ECO on the routed database,
which has not run. One spare flop's clock pin
reads 61.2 ps of slew at TT against 60 ps.

The project's own checks ran from ``make -k -j3 project-checks``, started by
hand on the same outputs while the drc group was still running, so that they
ended within the session. The same targets at the end of ``make signoff`` were
stopped unfinished. They gave these figures::

    SCAN SHIFT PASS: vpu_lane, 4 chains, 4078 scan flops shifted 2185 cycles
    SCAN SHIFT PASS: vpu_cluster, 9 chains, 38575 scan flops shifted 9629 cycles
    four_state: cluster: passed
    flat_timing func slow: FAIL (setup WNS -60.4 ps, TNS -807.5 ps, hold 25.3 ps, TNS 0.0 ps)
    flat_timing func fast: PASS (setup WNS 368.2 ps, TNS 0.0 ps, hold 0.7 ps, TNS 0.0 ps)
    flat_timing shift typical: PASS (setup WNS 980.9 ps, TNS 0.0 ps, hold 16.1 ps, TNS 0.0 ps)
    flat_timing: FAIL
    b0 arbitration reserve: ... worst setup slack -21.7 ps ... at least 100 ps at SS: MISS
    spares: 792 free of 792 spares over 37909 instances (2.09%) ... at least 2%: pass
    slvt: 1590 of 37901 standard cells (4.2%) ... at most 25%: pass

Flat timing follows the same arbitration paths into the lanes' bank port
registers and reads the func setup miss 38.7 ps worse, worst at
``u_lane7/u_bank1/access_wdata[4]``. Most of its misses end in u_lane3 and
u_lane7, the lanes at the east end of the spine. The other five modes and
corners pass flat, func at FF with only 0.7 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-3
     - cluster-route-4
   * - Trunk cells named apart from their nets
     - no, five groups stopped
     - yes
   * - Partly extracted nets
     - 28
     - 0
   * - Hold buffers after the tree
     - 1,973
     - 4,793
   * - Setup at global route, SS
     - +99.9 ps
     - +100.3 ps
   * - Func setup at sign-off, SS
     - +69.7 ps
     - -21.7 ps
   * - Shift setup at sign-off, SS
     - about -4.28 ns on chain 8's ports
     - +648 ps
   * - Hold at sign-off, worst corner
     - -15.0 ps
     - +1.2 ps
   * - Slew pins over 320 ps at SS
     - 717, worst 886 ps on test_mode
     - 139, worst 576 ps
   * - Markers after detailed routing
     - 1,494
     - 1,353
   * - LVS shorts
     - 33
     - 29

What failed or was not run
--------------------------

No ECO has run on the routed cluster, so the setup, slew and clock slew
misses and the routing markers stand as the router left them. The end
iteration of 30 was not tried beyond its third pass, so whether more passes
clear the crossbar block is not known. signoff/pending lists each open item.
