include = "signoff/cluster.limits.toml"
design = "designs/cluster_b0.json"

# The design reads build/b0, where make b0-source applies the patches of
# eco/b0 to a copy of the frozen sources. The B0 cluster is a metal-only ECO
# on the routed A0 cluster, the final database of A0's ECO variant, built by
# flow/cluster_b0/cluster_b0.mk with the B0 lane master inside. Its folders
# are the B0 variant's results, the B0 synthesis, and the A0 cluster that
# [frozen] starts from. A trial run elsewhere is judged with
# -D cluster_b0_results=FOLDER -D cluster_b0_synth=FOLDER, and with
# -D cluster_a0_results=FOLDER, -D lane_views=FOLDER and -D lane_gds=FILE
# when its A0 cluster or its lanes lie elsewhere too.
[vars]
cluster_b0_results = "build/cluster_b0/results/asap7/cluster/b0"
cluster_b0_synth = "build/cluster_b0/results/asap7/cluster/synth"
cluster_a0_results = "build/cluster/results/asap7/cluster/eco"
lane_views = "build/lane_b0/views"
lane_gds = "build/lane_b0/results/asap7/lane/b0/6_final.gds"

[files]
synth = "$cluster_b0_synth/1_2_yosys.v"
odb = "$cluster_b0_results/6_final.odb"
gds = "$cluster_b0_results/6_final.gds"

# Only metal and via layers may change from A0
[frozen]
start = "$cluster_a0_results/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1"]
except = ["u_xbar_request.head_request_*_n", "u_xbar_request.dma_lost", "u_xbar_request.dma_count_clear", "u_xbar_request.dma_loss_count_*", "u_xbar_request.dma_force_*"]
reason = "B0 is a metal-only respin: the A0 cells, places and fill stay, and only spare cells gain connections. The excepted nets are the outputs of the spare gates that carry the change, which A0 left unconnected, so each needs one new VIA12. On run b0-pads-1 all 19 new VIA12 pads, 19 of 19, lie wholly inside the output pins' M1 shapes, which the splice checks, and the layer comparison below V1 finds no change. Every other pin keeps A0's VIA12"

[[mode]]
name = "func"
sdc = ["flow/constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cluster_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/b0/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/b0/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "vpu_lane"
lef = "$lane_views/vpu_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/vpu_lane_slow.lib", fast = "$lane_views/vpu_lane_fast.lib", typical = "$lane_views/vpu_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["u_link.link_open", "u_link.u_inbound_fifo.read_gray", "u_link.u_inbound_fifo.read_pointer[3]", "u_link.u_inbound_fifo.write_gray", "u_link.u_inbound_fifo.write_pointer[3]", "u_link.u_outbound_fifo.read_gray", "u_link.u_outbound_fifo.read_pointer[3]", "u_link.u_outbound_fifo.write_gray", "u_link.u_outbound_fifo.write_pointer[3]"]
reason = "Gray-coded pointers of the two link FIFOs and the link-open level, each through two flip-flops. Synthesis shares each Gray code's top bit with the binary pointer's."

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_reset.link_sync_stage1", "u_reset.link_sync_stage2"]
reason = "The link reset is asserted at once and released through two link_clk flip-flops."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.core_sync_stage1", "u_reset.core_sync_stage2"]
reason = "The core reset is asserted at once and released through two clk flip-flops."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_sync_stage2", "u_reset.link_sync_stage2"]
reason = "Each synchronized reset passes into the other domain through a two-flop synchronizer of its own."

[[crossing]]
scheme = "qualified"
from = ["u_link.u_outbound_fifo.g_entry[*].entry_value"]
to = ["u_link.link_tx_data", "u_link.tx_cut", "u_link.tx_remaining"]
reason = "Outbound FIFO words are read on link_clk only behind the synchronized write pointer."

[[crossing]]
scheme = "qualified"
from = ["u_link.u_inbound_fifo.g_entry[*].entry_value"]
to = ["u_link.in_beat_data", "u_link.in_beat_first"]
reason = "Inbound FIFO words are read on clk only behind the synchronized write pointer."

# Record the size of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Committed hand-off views equal those of make handoff-cluster-b0-views
# power.md is left out, because it is taken from this sign-off's own report.
[[rebuilt]]
committed = "handoff/b0/cluster/vpu_cluster.lef"
built = "build/handoff/b0/cluster/vpu_cluster.lef"

[[rebuilt]]
committed = "handoff/b0/cluster/vpu_cluster_*.lib"
built = "build/handoff/b0/cluster/vpu_cluster_*.lib"

[[rebuilt]]
committed = "handoff/b0/cluster/vpu_cluster_*.sdc"
built = "build/handoff/b0/cluster/vpu_cluster_*.sdc"

[[rebuilt]]
committed = "handoff/b0/cluster/spares.csv"
built = "build/handoff/b0/cluster/spares.csv"

[[rebuilt]]
committed = "handoff/b0/cluster/scan_chains.rpt"
built = "build/handoff/b0/cluster/scan_chains.rpt"
