# Hand-off views

This folder holds the small hand-off views of `vpu_lane` and `vpu_cluster`
at A0, one folder a revision and level, so that you can take them without
building the project. The lane's come from run lane-route-3, the lane that
sign-off passed, whose final database is the routed ECO stage's
`build/lane/results/asap7/lane/eco/6_final.odb`. The cluster's come from the
routed ECO variant of run cluster-route-7. doc/handoff.rst describes each
view and the budgets behind it.

Run signoff-clean-2 wrote every one of these files again from an empty
build folder, at A0 and B0. Each level's `rebuilt` check found them equal
to the committed ones, and `power.md` and `layer_compare.rpt`, which that
check leaves out, were compared after its `make handoff` and are equal as
well.

The lane's LEF and Liberty files here are also the views that the cluster's
flow and sign-off read, so that the cluster can be built beside the lane
instead of after it. The lane's sign-off proves them equal to the views of
the lane it rebuilds.

## How the files are made

Every file here is generated, so you do not edit one by hand. `make
handoff-lane-views` writes them into `build/handoff/a0/lane` with these
scripts, and `make handoff-lane` adds `power.md` and the large views.

| File | Written by |
|---|---|
| `vpu_lane.lef`, `vpu_lane_slow.lib`, `vpu_lane_typical.lib`, `vpu_lane_fast.lib` | `flow/lane/write_views.tcl` (`make lane-views`), copied from `build/lane/views` |
| `vpu_lane_func.sdc`, `vpu_lane_shift.sdc` | `flow/handoff/write_views.tcl` |
| `spares.csv` | `flow/handoff/spares.tcl` |
| `scan_chains.rpt` | `flow/cluster/scan_report.tcl` at its lane level |
| `power.md` | `scripts/handoff_summary.py`, from the lane's sign-off report |

To renew them after a new lane is signed off, run `make handoff-lane` and
copy the files above from `build/handoff/a0/lane` into `handoff/a0/lane`.
`signoff run signoff/lane.toml` then checks in its `rebuilt` check that each
committed file but `power.md` equals the one just built. `power.md` is left
out because it is taken from the same sign-off run that judges it.

The cluster's files come from `make handoff-cluster-views` in the same way,
into `build/handoff/a0/cluster`, and `signoff run signoff/cluster.toml`
compares them in its own `rebuilt` check.

| File | Written by |
|---|---|
| `vpu_cluster.lef`, `vpu_cluster_slow.lib`, `vpu_cluster_typical.lib`, `vpu_cluster_fast.lib`, `vpu_cluster_func.sdc`, `vpu_cluster_shift.sdc` | `flow/handoff/write_views.tcl` |
| `spares.csv` | `flow/handoff/spares.tcl` |
| `scan_chains.rpt` | `flow/cluster/scan_report.tcl` |

## B0 views

`handoff/b0/lane` and `handoff/b0/cluster` hold the same files for the B0
revision, written by `make handoff-lane-b0-views` and `make
handoff-cluster-b0-views` into `build/handoff/b0`, and compared by the
`rebuilt` checks of signoff/lane_b0.toml and signoff/cluster_b0.toml. Each
B0 folder also holds `layer_compare.rpt`, the comparison of the B0 GDS with
A0's on every layer below V1, which `scripts/compare_layers.py` writes
(`make layers-lane-b0` and `make layers-cluster-b0`). No sign-off check
reads it, so you renew it by hand with the views.

## Large views

The layout (`vpu_lane.gds`), the final netlist (`vpu_lane.v`) and sign-off's
extractions (`vpu_lane_SS.spef`, `vpu_lane_TT.spef`, `vpu_lane_FF.spef`) are
too large to commit, and so are the cluster's. `make handoff` rebuilds them
in `build/handoff/a0`.
