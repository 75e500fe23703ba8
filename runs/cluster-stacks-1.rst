cluster-stacks-1: the last markers of cluster-route-6
====================================================

This run settled the three routing markers that the routed ECO stage of
cluster-route-6 left, and ran the project's checks that had not run on that
ECO variant. It worked on cluster-route-6's databases in their scratch
folder, on four threads beside run cluster-route-7.

Cause
-----

The three markers were M3 shorts between a signal wire and VSS, each at the
stack of vias that joins an M2 rail to an M7 strap of the spine's grid. The
net ``u_xbar_response/_3548_`` shows the pattern. It runs from the AO22
``_6353_`` east of the VSS strap at x = 316.22 to 316.77 um to the OR4
``_6355_`` west of it, and its only vertical jog in reach of both pins runs
on M3 at x = 316.485 um from y = 131.916 to 132.651 um. The rail at
y = 132.30 um has its two-cut stack there, whose M3 pad covers x = 316.437
to 316.555 um, and so all three M3 tracks under the strap's centre. The
other two markers lie on the same kind of pad, one at the same strap and one
at the VSS strap at x = 305.7 um.

First try
---------

The nets named by the markers lost all their wires and were routed again
from their guides, in one session from the ECO's database without its fill::

    ECO: marker round 1: 3 markers, 3 nets lose their wires: u_xbar_request/net14994 u_xbar_response/_3548_ u_xbar_response/_4163_
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    ECO: after marker round 1: 1 routing markers

The round took 52 minutes and put ``_3548_`` back on the same pad, at the same
coordinates. The router's passes rip up and reroute along the same guides,
and in the dense select band the pad is the only way it finds. The second
round was stopped, and this way was dropped.

Fix
---

The routed ECO stage (``flow/cluster/eco.tcl``) now reads its router report
after detailed routing, and for each short between a signal and VDD or VSS on
M3 to M6 it drops the supply stack that the marker lies on: the vias from V2
to V6 with their M5 and M6 pads. The M2 rail and the M7 strap stay, and the
rail keeps the stacks under the other straps of its supply, 21.6 um apart on
each side. The signal wire stays where the router put it. Here the step ran
on the routed ECO database of cluster-route-6, sourced from the stage's
code by a scratch script, and the flow's final report and GDS ran on the
result as variant ``eco2``::

    ECO: dropped the VSS stack at (316.496, 132.300), 7 shapes, for a short on M3
    ECO: dropped the VSS stack at (316.496, 85.320), 7 shapes, for a short on M3
    ECO: dropped the VSS stack at (305.696, 130.680), 7 shapes, for a short on M3
    ECO: 3 supply stacks dropped at routing markers

Results
-------

``signoff run signoff/cluster.toml`` on ``eco2``, with every group but drc,
the benches, coverage, mutants, goals and record::

    PASS  routing      5 of 5 items passed, 1161 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  slack        33 of 33 items passed, 597 s
    PASS  electrical   13 of 13 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1780 s

The drc group ran on its own afterwards, on four threads::

    PASS  drc          3 of 3 items passed, 5404 s

.. list-table::
   :header-rows: 1

   * - Check
     - ECO variant of cluster-route-6
     - eco2
   * - Routing markers
     - 3
     - 0
   * - LVS
     - 1 short, VSS to three nets
     - pass
   * - Setup at SS, hold at FF (sign-off)
     - +110.3 ps, +7.7 ps
     - the same
   * - IR drop
     - 1.24%
     - 1.24%, as before (VDD sets it)
   * - drc group
     - not run
     - pass, 3 of 3 items (5,404 s on four threads)

The project's checks that had not run on the ECO variant ran on its
database before the stacks were dropped, which changes no signal wire:

- ``scripts/flat_timing.tcl`` passed all six runs. Setup at SS is +46.7 ps,
  hold at FF +4.0 ps, and the worst path through a lane pin is +111.2 ps, into
  ``u_lane1/u_bank0/access_wdata[13]``, which keeps the B0 reserve flat.
- ``scripts/scan_shift_sim.py`` flushed 9 chains of 38,585 scan flops in
  9,633 cycles and passed (696 s).

What was not checked
--------------------

The benches, coverage, mutants and goals did not run in the same sign-off
run, and no run used ``--record``, so it is not signed off. The stacks were dropped by a
scratch script on the finished ECO database, not by a run of the ECO stage
from the base, and cluster-route-6 has A0's old spares, so this database is
not the A0 cluster. Run cluster-route-7 takes the committed stage from its
start.
