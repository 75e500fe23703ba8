cluster-route-5: crossbar selects in front of the lanes, routed
===============================================================

This run took the crossbar arrangement of trial xbar2 (runs/cluster-xbar.rst)
through detailed routing and sign-off. It ran from commit 8edccde's flow in
the trial folder, with the lane of lane-route-3 and the lane's views written
with derated check tables. Each lane's bank selects and response select
stand in a band in front of its port edge, and the trunk's nets have double
spacing. The hold repair by path kind (trial xbar4) and the routed ECO stage
came later and are not in this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis and floorplan
     - 5.5
     - 27,833 cells
   * - Global placement
     - 14.1
     - 11 regions
   * - Resize, detailed placement and repair
     - 6.6
     - setup +108.5 ps at SS on ideal clocks
   * - Clock tree and repair
     - 10.5
     - 4,717 hold buffers
   * - Global route and repair
     - 25.0
     - no overflow, setup +106.5 ps, hold 14.7 ps at FF
   * - Detailed route, 11 passes
     - 134.6
     - 322 markers
   * - Fill, final report and GDS
     - 10.2
     - 6_final.odb, .spef and .gds

The front-end stages shared the machine with the other trials, so their
times are upper bounds.

Detailed routing
----------------

Detailed routing took 2 hours and 14 minutes on eight threads, against 2
hours and 44 minutes in cluster-route-4, and ended at 322 markers against
1,353. After pass 3 it stood at a third of cluster-route-4's count::

    34878 11957 11217 3206 1711 1076 750 582 479 405 322

    Viol/Layer          M2     M3     V3     M4     V4
    Short                7    265      0      2      0
    Metal Spacing        0     16      0      0      0
    eolKeepOut           9      5      0      9      0

Of the 322, 126 lie between x = 280 and 320 um in the bands of u_lane2 and
u_lane6 and 109 in the centre, and 136 within 10 um of the south lanes'
port edge. They are shorts on M3, where the bands' wires meet the lanes'
pins.

Sign-off
--------

``signoff run signoff/cluster.toml`` ran on the final database with
``--only`` and every group but drc and the RTL benches (bench, coverage and
mutants, whose RTL has not changed since cluster-route-4), on eight jobs in
19 minutes. The verdict is ``SIGNOFF FAIL``, with 20 groups passed and
routing, lvs, clocks, electrical and goals failed. Goals failed only because
bench did not run and its two figures were missing; the die area goal of
104,640 um2 holds at 104,632 um2. Setup and hold pass in every mode and
corner, and the crossings list passes in a full run for the first time::

    PASS  slack        33 of 33 items passed
    PASS  crossings    8 of 8 items passed
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_xbar_request/place16113/A 0.3299 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 63.078 ps (at most 60), spare_77_7/CLK; 1 of 5965 pins over
    FAIL  lvs          6 of 7 items passed
        fail shorts: 4 shorts: VDD to VSS to bank_rdata[351] to bank_wdata[141], ...
    FAIL  routing      3 of 15 items passed
        fail rules/Short/M3: 265 in .../routing/violations.txt: VDD and bank_rdata[351] at 209.169 86.670 um, ...
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL cluster (not signed off): 20 passed; failed: routing, lvs, clocks, electrical, goals

The project's target check (``scripts/check_targets.py cluster``) passes
every floorplan, SRAM, pin, SLVT (1.2%) and spare (872 of 39,543, 2.21%)
target and misses only the B0 reserves::

    b0 arbitration reserve: ... worst setup slack 71.3 ps from u_xbar_request/head_valid[4]$_SDFF_PN0_/QN to u_lane2/bank1_wdata[23], at least 100 ps at SS: MISS

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-4
     - cluster-route-5
   * - Lane views
     - scalar checks
     - derated tables
   * - Setup at SS, func (ps)
     - -21.7 (about -59 with the derated views)
     - +71.3
   * - Setup on global routes, then after routing (ps)
     - +100.3, then -21.7
     - +106.5, then +71.3
   * - Hold at FF (ps)
     - +1.2
     - +7.8
   * - Hold buffers at the tree, on global routes
     - 4,793, 299
     - 4,717, 179
   * - Routing markers, detailed routing time
     - 1,353, 2 h 44 min
     - 322, 2 h 14 min
   * - LVS shorts
     - 29
     - 4
   * - Slew pins over 320 ps at SS
     - 139
     - 1
   * - Spare clock pins over 60 ps at TT
     - 1 (61.2 ps)
     - 1 (63.1 ps)
   * - Static IR drop on VDD
     - 1.24%
     - 1.24%
   * - Spares
     - 792 (2.09%)
     - 872 (2.21%)
   * - SLVT cells
     - 4.2%
     - 1.2%

Setup now loses 35 ps between global routes and sign-off, against 122 ps,
and it is met with the lane views that bound flat timing. Hold lost 6.9 ps
at FF with the spaced trunk, against 13.8 ps, which fits the trunk being the
main cause of cluster-route-4's loss (design review row P2).

Flat timing (``make flat-timing``) passes five of its six runs. Its worst
lane-pin crossing reads +72.2 ps from ``head_valid[4]`` into u_lane2, within
1 ps of sign-off's +71.3 ps with the derated views, where cluster-route-4
read -60.4 ps flat against -21.7 ps::

    flat_timing func slow: PASS (setup WNS 46.5 ps, TNS 0.0 ps, hold 29.3 ps, TNS 0.0 ps)
    flat_timing shift slow: PASS (setup WNS 924.4 ps, TNS 0.0 ps, hold 29.5 ps, TNS 0.0 ps)
    flat_timing func fast: PASS (setup WNS 343.9 ps, TNS 0.0 ps, hold 4.0 ps, TNS 0.0 ps)
    flat_timing shift fast: PASS (setup WNS 1013.3 ps, TNS 0.0 ps, hold 4.0 ps, TNS 0.0 ps)
    flat_timing func typical: PASS (setup WNS 298.6 ps, TNS 0.0 ps, hold 16.1 ps, TNS 0.0 ps)

What failed or went unchecked
-----------------------------

The shift run of flat timing at TT was stopped by the 30-minute limit put on
the command, so flat timing has no verdict. Flat hold at FF is 4.0 ps against
7.8 ps hierarchically. The func WNS path at SS (+46.5 ps) is not among the crossings that
the script prints and was not identified.

The 322 markers remain in the bands of u_lane2 and u_lane6 and at the
centre, and sign-off reads them as 4 LVS shorts and 300 rule misses. The
slew pin and the spare clock pin are single misses of the kind the routed
ECO stage fixes, but that stage does not yet run through detailed routing.
The drc group, the RTL benches and mutants, and the record were not run.
The B0 reserve is 28.7 ps short. The hold repair by path kind of trial xbar4
is not in this run.

DRC
---

The drc group ran on its own afterwards, with ``signoff run
signoff/cluster.toml --only drc -j 8``, in 51 minutes. It failed on one
marker in the windows it sampled::

    FAIL  drc          3 of 4 items passed, 3065 s
        fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (317.41, 84.73) in vpu_cluster
        note: the deck ran on 216 of the die's 1078 windows; --seed draws others

The marker lies in the band of u_lane6, among the routing markers that the
detailed route left there.
