# quoin-vpu

quoin-vpu is the vector lane cluster of a 5G baseband SoC, built in ASAP7 at
900 MHz. Eight vector lanes, each running one complex int16 multiply-accumulate
per cycle, share sixteen 256x32 memory banks through a crossbar. A host loads
kernels and data over a 64-bit fabric link at 450 MHz and runs the lanes either
one by one from their own program stores (decoupled mode) or together from one
broadcast program counter (lockstep mode). The lane is hardened once as
`vpu_lane` and placed eight times under the cluster top `vpu_cluster`, which
holds the crossbar, the lockstep controller, the link interface, the packet
decoder and the DMA engine. The cluster places 24 SRAMs.

## Status

In run `signoff-clean-2`, `make -j3 signoff SIGNOFF_RECORD=--release` at
commit 8fe80ef built both revisions at both levels from an empty build
folder. `signoff run --release` passed on the lane, the cluster, the B0 lane
and the B0 cluster with every recorded figure equal, the project's checks of
both revisions passed after them, and the make ended 3 hours 23 minutes
after its start. `make handoff` then wrote the hand-off views of all four
levels from that build.

Release 1.0 is commit 2b6b541, signed off in the same way in run
`release-1`. Its B0 layouts are superseded. Run `b0-pads-1` found that 13
of the B0 cluster's 19 new access vias had M1 pads reaching past their
pins, which a layer comparison against A0 shows as 13 differences on M1.
The B0 flows now place every new access via wholly inside its pin, and
their splice fails on any that is not. The held routes of
`signoff-clean-2` repeated those of `b0-pads-1` round for round, and every
B0 figure equals the one that `b0-pads-1` recorded.

| Level | Revision | Sign-off | Figures first recorded by |
|---|---|---|---|
| `vpu_lane` | A0 | `SIGNOFF PASS` with `--release` in `release-1` and in `signoff-clean-2` | `lane-route-3`, `signoff-clean-1` |
| `vpu_cluster` | A0 | `SIGNOFF PASS` with `--release` in `release-1` and in `signoff-clean-2` | `cluster-route-7`, `signoff-clean-1` |
| `vpu_lane` | B0 | `SIGNOFF PASS` with `--release` in `signoff-clean-2` | `b0-pads-1` |
| `vpu_cluster` | B0 | `SIGNOFF PASS` with `--release` in `signoff-clean-2` | `b0-pads-1` |

The B0 revision is specified, and its RTL and bench changes stand as patches
in eco/b0 on a copy of the frozen sources. Both B0 levels are metal-only
ECOs on the routed A0 levels (flow/lane_b0 and flow/cluster_b0). The top's
B0 change takes 19 gates and 6 flops from A0's spares and changes no cell.
The touched nets are routed in a scratch session that reads every other
net's wiring as FIXED, so that the router keeps it and checks every rule
against it, and the result is spliced into the A0 database.

![Routed lane, coloured by unit](runs/lane_routed.png)

The routed lane above (run `lane-route-3`, one colour per unit, fill and tap
cells left out) shows the three SRAMs on the north edge, the banks' port
registers and the queues along the south edge where every port lies, and the
execute sequencer with its datapath (purple) in the middle.
runs/cluster-route-7_routed.png shows the routed cluster of run
`cluster-route-7` by unit, with the select bands in front of the lanes, and
runs/cluster-route-7_routing.png and runs/cluster-route-7_density.png its
routing demand and cell density on global routes.

| Target (specification) | Measured | Run |
|---|---|---|
| Clean `make signoff` in at most five hours for A0, five and a half with B0 | Both revisions at both levels signed off, and the project checks of both passed, 3 h 23 min after an empty start. A0 was signed off after 2 h 38 min and all four levels after 3 h 8 min. Release 1.0's make took 4 h 25 min. Its A0 stages, unchanged since, ran faster here for a reason not looked into | `signoff-clean-2`, `release-1` |
| Core clock 1.111 ns at SS, 5% OCV, 33 ps setup and 8 ps hold uncertainty, every mode and corner | Lane +27.3 ps setup at SS, +4.0 ps hold at FF, both modes, after extraction. Cluster +102.9 ps func setup at SS, +650.5 ps shift setup, +1.5 ps hold at FF, after extraction, with derated lane views. Flat timing passes every mode and corner (+46.7 ps setup at SS, +1.4 ps hold at FF). B0 lane +27.3 ps setup at SS, +4.0 ps hold at FF. B0 cluster +37.8 ps func setup at SS, +650.5 ps shift setup, +1.5 ps hold at FF, and flat timing of B0 passes every mode and corner (+38.6 ps setup at SS, +1.4 ps hold at FF) | `lane-route-3`, `cluster-route-7`, `signoff-clean-1`, `release-1`, `b0-pads-1`, `signoff-clean-2` |
| B0 reserve of 100 ps on arbitration and select, and on the store-queue stall | Arbitration +102.9 ps on the signed-off A0 top and +103.7 ps flat. The top's B0 change spends it down to +79.6 ps in `check_targets`, and the worst B0 path keeps +37.8 ps in sign-off. Stall +290.2 ps on the B0 lane | `cluster-route-7`, `b0-pads-1`, `lane-b0-eco-2` |
| Complex MACs per lane per cycle at least 0.98 | 0.995 (8,192 MACs per lane) | cluster bench, workload |
| Granted accesses per cycle at least LANES - 1 | 7.964 of 8 | cluster bench, workload |
| SLVT at most 25% of cells per level | Lane 0.8% routed, cluster 1.3% routed | `lane-route-3`, `cluster-route-7` |
| Partition utilization 52%, outline 1.5:1 | 52.2% routed, 115.83 x 77.22 um | `lane-route-3` |
| Channels between partitions at most 10 um | 5.56 um | `cluster-route-7` |
| 24 SRAMs placed | 24, three in each of the eight lanes | `cluster-route-7` |
| Pin sides and order | Every lane port on the spine edge and every cluster port on the west edge, in the plan's group order, and 36 of 36 lane buses in one ascending run | `lane-route-3`, `cluster-route-4` |
| Spares at least 2% of routed instances, of mixed gates, muxes, buffers and scan flops | Before B0, lane 518 of 23,503 (2.20%) and top 875 of 38,635 (2.26%). After B0, lane 516 (2.20%) and top 850 (2.20%). The kinds placed are NAND2, NOR2, AOI21, OAI21, XOR2, BUF and SDFH, with OR2 and NAND3 added at the top for B0. The requirement's mux is not among them, so this target is missed (signoff/pending, `spare_mux`) | `lane-route-3`, `cluster-route-7`, `release-1`, `b0-pads-1` |
| Scan chains flushed through every chain | Lane 4 chains of 1,020, 1,020, 1,020 and 1,018 flops pass. Cluster 9 chains, 38,584 scan flops, pass | `cluster-route-4`, `cluster-route-7`, `release-1` |
| Static IR drop at most 1.5% per level | Lane 0.48% (3.3 mV) at A0 and B0. Cluster 1.24% (8.7 mV) on VDD at A0 and B0 | `lane-route-3`, `cluster-route-7`, `release-1`, `b0-pads-1` |
| Mutants, coverage (90% lines and branches) | Lane 30/30 and 20/20, cluster 28/30 and 20/20; lines 100% and 99.6%, branches 99.0% and 98.2% | `signoff --only mutants,coverage` |
| DRC and LVS | Lane clean at A0 and B0. A0 cluster clean, with no routing marker, in the 216 of 1,078 windows that the drc group samples. B0 cluster clean in the same way, LVS clean | `lane-route-3`, `cluster-route-7`, `release-1`, `b0-pads-1` |
| Metal-only B0: nothing added, moved or resized, clock tree frozen, no change below V1 in a layer comparison against A0 | Both B0 levels pass `frozen` with placement, base layers and clock tree kept and M1 compared. Every new access via lies wholly inside its pin, 2 of 2 in the lane and 19 of 19 at the top, and the layer comparison finds no difference on the 18 layers below V1 at either level (handoff/b0, `layer_compare.rpt`). Release 1.0's B0 cluster had 13 of 19 past their pins and 13 differences on M1 | `b0-pads-1`, `signoff-clean-2` |

Release 1.0 measured again every figure that `signoff` records, at commit
2b6b541, and found each equal to the committed one, so the rows that name
earlier runs hold for the release as well. Run `b0-pads-1` recorded every
figure again. Its A0 figures equal release 1.0's, and its B0 figures
replace those of `lane-b0-eco-3` and `cluster-b0-eco-7`. Run
`signoff-clean-2` measured every recorded figure of all four levels again
and found each equal. Run `signoff-clean-1` built A0 from an empty build
folder, and run
`cluster-stacks-2` found the cause of the cluster's slow last routing pass.

## Closed and open

Every target of the specification in the table above is met at A0, and at
B0 where it applies, but the spare kinds, which lack a mux. All four levels
are signed off, in one clean make in run `signoff-clean-2`. The small
hand-off views of both revisions are committed in handoff/ with
doc/handoff.rst. That run's `make handoff` wrote the large ones from its
own build, and wrote the small ones and the power summaries equal to the
committed ones.

These items stay open or are known weaknesses:

| Item | State |
|---|---|
| Mux spares | Missed. No spare group of either level holds a mux kind (AO22 or AOI22, since the kit has no MUX2), and adding one needs a new A0 layout of both levels |
| Cluster mutants 18 and 27 | Equivalent in every legal run, with the argument in signoff/pending. They survive, so the cluster's mutant score is 28 of 30 |
| B0 reserve | The top's B0 change spends the 100 ps reserve down to +79.6 ps, so `check_targets` on the B0 cluster misses its two reserve targets by design. It is not part of `make signoff` |
| Flat hold at FF | +1.4 ps at both revisions, thinner than any level's own hold |
| Flat timing driver load | A probe found that flat timing seems to leave the lane side of the boundary nets out of the driver load, which puts the lane clocks 1 to 2 ps early. This is not proven, and the lane views carry a 2 ps guard for it |
| Cluster drc | The drc group samples 216 of the cluster's 1,078 windows, at A0 and at B0 |
| SRAM timing | The kit's SRAM views are typical only, so figures that involve the SRAMs are estimates |
| GDS in stage stamps | A GDS holds the time it was written, so writing the B0 lane again with the same layout makes the B0 cluster's ECO stage run again, and the B0 cluster's levels check then needs the B0 lane signed off on that very file |
| Cluster routing time | Run `cluster-stacks-2` shows that leaving the straps' stacks out of the select bands saves the base route's last pass, but the change is not in the flow |

Only `signoff` decides what is signed off. The project's own checks below
stand beside it for what it does not measure, and none of them stands in
for one of its checks.

The cells of the first synthesis are 21,456 for a lane and 27,833 for the top,
so eight lanes come to about 199,500 cells against the estimate of 218,000.
`LANES` stays at 8, the most the specification accepts; the planned size is
corrected to these counts rather than padded.

Figures that involve the SRAMs rest on the kit's typical-only SRAM timing
views and are estimates.

The RTL is frozen at commit cdf327b (runs/rtl-freeze.rst). An RTL change from
here needs a reason from a report, a review row or a failing test.

## Running

You need the tools of the machine image: Verilator, Yosys with its built-in
slang reader, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Icarus
Verilog 13, rumur, Python 3 with pytest and KLayout's Python module
(`PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make check` | The test command that CI runs: model tests, unit benches at A0 and at B0, both benches with mutants through `signoff` at A0, the lane flow through placement with its floorplan and constraint checks, the tests of the scan simulation and of the target and flat timing checks, and `signoff --early` on each level |
| `make signoff` | Builds the lane and the cluster to GDS, runs `signoff run` on the A0 lane and cluster (modes `func` and `shift` at SS, TT and FF), builds the B0 lane and the B0 cluster as metal-only ECOs on them and signs those off, then runs the project's own checks below. The cluster is built on the lane's committed views in handoff/a0/lane, so with `make -j3 signoff` it routes beside the lane's flow, the lane's sign-off runs beside the cluster's route, and the B0 cluster beside the A0 cluster's sign-off. Each level's sign-off first writes its small hand-off views for its `rebuilt` check. `SIGNOFF_RECORD=--record` writes every level's figures to runs/signoff.csv, and `SIGNOFF_RECORD=--release` runs each level's sign-off as a release, which compares them with that file instead. In run `signoff-clean-2`, with `SIGNOFF_RECORD=--release`, it ended 3 h 23 min after an empty start |
| `make lane-final`, `make cluster-final` | Each level's flow to GDS, each ending with its routed ECO stage. Each lane stage runs again only when its inputs' content changes |
| `make handoff` | Writes the hand-off views of both levels and both revisions into build/handoff/a0 and build/handoff/b0 (doc/handoff.rst): GDS, LEF, Liberty at SS, TT and FF, the final netlist, sign-off's SPEF per corner, each mode's constraints with numeric budgets, the spare list, the scan chains and a power, IR and clock insertion summary. The small views stand committed in handoff/ (handoff/README.md). It takes the final databases and the sign-off runs of build/ |
| `make pictures` | Draws a level's layout picture and its maps of routing demand and cell density on global routes into runs/ (`PICTURE_RESULTS`, `PICTURE_NAME`). The pictures in runs/ come from it |
| `make project-checks` | The four-state reset simulation, the scan shift simulation through every chain of both levels, the target checks of both levels and the flat timing of A0, which `signoff` does not measure |
| `make project-b0-checks` | The flat timing of the B0 lane and cluster, from their sign-off runs, and the comparison of each B0 level's GDS with A0's below V1. `make signoff` runs it once the B0 cluster is signed off, while the A0 checks run beside that sign-off |
| `make b0-source` | Copies rtl/, tb/ and tests/unit/ to build/b0/ and applies the B0 patches of eco/b0 there (eco/b0/README.md) |
| `make signoff-lane-b0` | Builds the B0 lane from the routed A0 lane (B0 synthesis, the spare patch, the held route, final report, GDS and views) and runs `signoff run signoff/lane_b0.toml`. The held route reaches the two new access vias inside their pins, as the cluster's does |
| `make cluster-b0-eco` | Builds the top's B0 change on the routed A0 cluster from its spares (flow/cluster_b0). The touched nets are routed in a scratch session that holds every other net's wiring as FIXED, in up to four rounds that free the short nets beside each marker and keep the touched nets out of the places where the last splice had a marker, and the round with the fewest markers is spliced in. Each spare output that needs a new access via is reached only where the via's M1 pad lies wholly inside the pin, and the splice fails otherwise. In run `signoff-clean-2` it took two rounds of 11 and 12 minutes. `signoff run signoff/cluster_b0.toml` judges it |
| `make signoff-b0-function` | The B0 benches with mutants through `signoff` on build/b0/ (signoff/lane_b0.toml and signoff/cluster_b0.toml, which hold only the function groups until the B0 databases exist), and the B0 benches on the A0 RTL, which pass only when runs `store_limit` and `dma_wait` alone fail. On one core the lane takes about 8 minutes and the cluster about 47, so this runs outside CI |
| `make model` | The Murphi models of the crossbar protocol (about 4 minutes, outside CI) |
| `make cases` | Regenerates tests/cases/ from the reference model |

The project's own checks each print their figure and fail when they can't
run. They are:

| Target | Script | What it measures |
|---|---|---|
| `four-state` | scripts/four_state_check.py | No control output of the cluster is unknown after reset, in Icarus 13 |
| `scan-lane`, `scan-cluster` | scripts/scan_shift_sim.py | Patterns shifted through every scan chain of the final netlists |
| `targets-lane`, `targets-cluster` | scripts/check_targets.py | Utilization, outline, channels, SRAMs, pin sides and order, SLVT share, spares, B0 reserve |
| `flat-timing` | scripts/flat_timing.tcl | Both levels timed flat from their sign-off netlists and extractions, every mode and corner |
| `layers-lane-b0`, `layers-cluster-b0` | scripts/compare_layers.py | Each B0 GDS against A0's on every layer below V1, by hierarchical XOR, into the B0 hand-off views |

## Layout

| Folder | Content |
|---|---|
| rtl/ | The RTL, one module per file, frozen for A0 |
| eco/ | The patches of each ECO on the frozen RTL and benches |
| tb/, tests/ | The benches, unit benches, reference-model tests and cases |
| model/ | The Python reference model and the case generator |
| formal/ | The Murphi models |
| flow/ | Constraints by mode, flow settings and hooks for each level |
| signoff/ | Sign-off configurations, the locked limits and pending items |
| doc/ | Specification, interface, design review, protocol models, integration notes, hand-off note |
| runs/ | The run table, run records and layout pictures |
