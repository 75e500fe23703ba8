RTL freeze
==========

The RTL is frozen at commit cdf327b, the last commit that changed rtl/. The
first full pass of both levels to GDS and sign-off (lane-route-1,
lane-route-2 and the cluster's routed runs) called for no RTL change. Every
fault that these runs showed lay in the flow scripts, the constraints or the
benches, and was fixed there.

From here on an RTL change needs a reason from a report, a review row or a
failing test, named in its commit message and in the run record that follows
it. The metal-only B0 change is made on the routed database, not in the
frozen A0 RTL.

Coverage at the freeze, from ``signoff run --only coverage,mutants`` on both
levels, with no exclusions:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - Lane
     - 686 of 686 (100%)
     - 200 of 202 (99.0%)
     - 30 of 30
     - 20 of 20
   * - Cluster
     - 1,259 of 1,264 (99.6%)
     - 441 of 449 (98.2%)
     - 28 of 30
     - 20 of 20

The two surviving cluster mutants, 18 and 27, are equivalent in every legal
run. Each stands in signoff/pending with the reason. The uncovered lines and
branches are the decoder's else arms and case defaults, one line of the
status registers, two lines of the lane program store and the ``test_mode``
arm of the lane's reset, which the functional benches never drive.
