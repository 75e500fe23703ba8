release-probe-1: the release bars on the existing builds
========================================================

This run asked whether ``signoff run --release`` holds anything against the
four levels beyond an ordinary sign-off, before a clean ``make signoff`` of
both revisions is spent on release 1.0. It ran ``signoff run NAME.toml
--release`` on lane, cluster, lane_b0 and cluster_b0 from commit 31c4409, in
the worktree of run signoff-clean-1, on the A0 levels of that run and the B0
levels of run cluster-b0-eco-7, each with its own ``--out``.

Results
-------

Every run passed, and in each the record group compared every figure with
runs/signoff.csv and found it equal::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS lane_b0: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cluster_b0: 32 passed; not applicable: antenna, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Threads
     - drc group (s)
     - Record items equal
   * - lane
     - 4
     - 588
     - 15 of 15
   * - cluster
     - 6
     - 2,602
     - 22 of 22
   * - lane_b0
     - 4
     - 585
     - 15 of 15
   * - cluster_b0
     - 8
     - 2,051
     - 22 of 22

The release's record group compares, where ``--record`` writes, so a
release run of ``make signoff`` (``SIGNOFF_RECORD=--release``) would also
show that a clean build repeats the committed figures.

What this is not
----------------

These runs are not release 1.0. They judged databases built in several
steps (signoff-clean-1 from an empty build folder for A0, cluster-b0-eco-7
by hand for B0), not one clean ``make signoff`` of both revisions. In the
same build folder an interrupted ``make handoff-lane`` had rebuilt the A0
lane's base stages up to the clock tree before it was stopped, because the
edit of run_stage.sh in commit 61e5a27 changed those stages' key. The
lane's routed ECO database and GDS, which the lane's sign-off judges, were
not touched, but its synthesised netlist for ``equiv`` was written again.
