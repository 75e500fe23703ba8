Hand-off note
=============

This note goes with the views of ``vpu_cluster`` and ``vpu_lane`` that an SoC
integrator takes. The cluster is a hard macro of 482.598 by 216.81 um that
holds eight placed copies of the lane, with its ports on the west edge, its
own grid up to M7 and its supply pins on M7. The Integration notes give the
clocks, resets, link and status ports in the order you need them when you
place the cluster, and this note adds the views, the budgets behind them and
what is still open.

Status
------

Both revisions are signed off at both levels. In run signoff-clean-2
(commit 8fe80ef), one ``make signoff`` built all four levels from an empty
build folder in 3 hours 23 minutes, and ``signoff run --release`` passed on
each, in both modes at SS, TT and FF, with every recorded figure equal. The
A0 layouts are those of runs lane-route-3 and cluster-route-7, which release
1.0 (run release-1, commit 2b6b541) signed off too. The B0 layouts are those
of run b0-pads-1, in which every new access via lies wholly inside its pin.
They replace release 1.0's B0, whose cluster changed M1 at 13 places. The
views in ``handoff/a0`` and ``handoff/b0`` equal the ones that the run's
``make handoff`` wrote, and each B0 view comes with its layer comparison
against A0 below V1. Every figure below names the run it comes from.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/HANDOFF_REVISION``, one folder a level. It takes the
cluster's final database from ``CLUSTER_RESULTS``, the lane's from the lane's
routed ECO stage, and the SPEF files and figures from the sign-off runs in
``build/signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - What it holds
   * - ``NAME.gds``, ``NAME.lef``
     - The layout and its abstract, with the pins on M5 (lane) or M4 and M5
       (cluster) and the supplies on M6 (lane) or M7 (cluster)
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing models at SS, TT and FF, each written in a session of its own
   * - ``NAME.v``
     - The final netlist
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - Sign-off's extraction at each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The sign-off constraints of each mode, written out with every budget
       as a number
   * - ``spares.csv``
     - Every spare cell with its master, place and state (free or used)
   * - ``scan_chains.rpt``
     - Each chain's ports, length, inversion and last flop, and for the
       lane also the shift clock and the ports that hold shift mode
   * - ``power.md``
     - Power, IR drop and the clocks' mean insertion from the sign-off report
   * - ``layer_compare.rpt``
     - B0 only: the comparison of the B0 GDS with A0's on every layer below
       V1, with each layer's shape counts and differences

The cluster's timing models carry the insertion delay of its own tree and of
the lanes' trees in every arc, from ``clk`` and ``link_clk`` at the ports, with
no source latency and no driving cell. Give the models your own drivers and
your own clock arrival at the cluster's pins. The lane's models are the views
that the cluster was built with. Their input checks are tables over the clock
and data transitions, timed with the 5% derates, so that they bound flat
timing. The cluster's own input checks are the scalar checks that
``write_timing_model`` gives.

The constraints are written by ``write_sdc`` from the design's own netlist,
so each port budget stands as a delay against one register's clock pin
(``-reference_pin``), the register whose arrival lies closest to the mean
arrival of its clock. They source no file. ``write_sdc`` leaves out derates
on library cells, so the writer adds the lane's 10% derate on the SRAMs,
which have only a typical view, at the end of the lane's files.

The small views stand committed in ``handoff/a0/lane``,
``handoff/a0/cluster``, ``handoff/b0/lane`` and ``handoff/b0/cluster``, and
each level's sign-off checks them against a rebuild (``make
handoff-lane-views``, ``make handoff-cluster-views``, ``make
handoff-lane-b0-views`` and ``make handoff-cluster-b0-views``). The layer
comparisons come from ``make layers-lane-b0`` and ``make layers-cluster-b0``,
which ``make signoff`` runs with the B0 project checks. The cluster is
built and signed off with the lane's committed LEF and Liberty files, so the
lane's views that you receive are the ones the cluster was closed with.

Interface budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the cluster
   * - Link inputs and outputs
     - ``link_clk``
     - 0.89 ns of 2.222 ns
   * - Status outputs
     - ``clk``
     - 0.61 ns of 1.111 ns
   * - Scan inputs and outputs
     - ``clk``, ``link_clk`` for the last chain
     - 0.222 ns
   * - ``rst_n``, ``link_rst_n``
     - none
     - assertion reaches every synchronizer within 1.111 ns

The budgets assume that the fabric router abuts the west edge, so that the
link's wires outside the cluster are a few microns long, and that your router
brings the status and scan ports to their loads within the rest of the cycle.
Each budget counts from the clock's mean arrival at the cluster's registers,
so you balance your tree to that arrival and not to the pin.

Clock insertion
---------------

The SoC carries four clusters, and you balance them by the mean insertion
from each clock pin to the cluster's port registers. The sign-off of
cluster-route-7 read these figures (handoff/a0/cluster/power.md).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - ``clk``
     - 0.485
     - 0.369
     - 0.302
   * - ``link_clk``
     - 0.182
     - 0.131
     - 0.102

The port registers of ``clk`` spread 19.0 ps around that mean at SS, and
those of ``link_clk`` 5.6 ps, against limits of 55.6 and 111.1 ps.

Reset and kernel limits
-----------------------

Hold ``rst_n`` and ``link_rst_n`` low for at least 17.8 ns with both clocks
running, as the Integration notes say in section Resets. Release
``link_rst_n`` together with the fabric router, since it resets both sides of
the link. ``rst_n`` may be asserted alone at any time. The interface
specification, sections Clocks and resets and Packets, gives which packets in
flight it may lose and which responses you then discard.

Software must keep to the kernel limits of the interface specification,
section Queue limits and valid kernels. They hold for both revisions, so
kernels that keep to them run unchanged on A0 and B0.

Building and signing off
------------------------

You build and sign off both revisions with ``make -j3 signoff`` from an
empty build folder. The cluster is built on the lane's committed views in
``handoff/a0/lane``, so its flow starts beside the lane's. Once both are
routed, ``signoff`` runs on the A0 lane and cluster. B0 is a metal-only
change on A0's layout, made by scripted ECO stages from the patches in
``eco/b0``. ``make signoff`` builds the B0 lane master from the routed A0
lane, then the B0 cluster from the routed A0 cluster with the B0 lane
inside, and signs both off (signoff/lane_b0.toml and
signoff/cluster_b0.toml). Each level's sign-off first writes its small
hand-off views and compares them with the committed ones. The project's
own checks come last, with flat timing of both revisions. ``make handoff``
then writes the large views of both revisions into ``build/handoff/a0`` and
``build/handoff/b0``.

What is open
------------

- After A0 the cluster has 875 free spares among 38,635 instances (2.26%),
  and 850 (2.20%) after B0. The lane has 518 (2.20%) and 516 after B0. No
  spare is a mux, which the requirements ask for, since neither level
  places an AO22 or AOI22 among its spares.
- The cluster's timing models keep scalar input checks, without the
  derated tables that the lane's views have.
- The constraints are written at the slow corner only.
- Flat hold at FF is +1.4 ps at both revisions, and a probe suggests that
  flat timing leaves the lane side of the boundary nets out of the driver
  load (1 to 2 ps). It is not proven, and the lane views carry a 2 ps guard
  for it.
- The SPEF files of SS, TT and FF are one extraction, since one set of RC
  rules serves every corner.
