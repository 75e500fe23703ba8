include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

# The flow's results folders: the routed ECO variant's, which holds the
# signed-off layout, and the base variant's for the synthesized netlist. A
# trial run of the flow elsewhere is judged with -D cluster_results=FOLDER
# -D cluster_base=FOLDER.
[vars]
cluster_results = "build/cluster/results/asap7/cluster/eco"
cluster_base = "build/cluster/results/asap7/cluster/base"

[files]
synth = "$cluster_base/1_2_yosys.v"
odb = "$cluster_results/6_final.odb"
gds = "$cluster_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cluster_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[macro]]
name = "vpu_lane"
lef = "handoff/a0/lane/vpu_lane.lef"
gds = "build/lane/results/asap7/lane/eco/6_final.gds"
lib = { slow = "handoff/a0/lane/vpu_lane_slow.lib", fast = "handoff/a0/lane/vpu_lane_fast.lib", typical = "handoff/a0/lane/vpu_lane_typical.lib" }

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

# Committed hand-off views equal those of make handoff-cluster-views
# power.md is left out, because it is taken from this sign-off's own report.
[[rebuilt]]
committed = "handoff/a0/cluster/vpu_cluster.lef"
built = "build/handoff/a0/cluster/vpu_cluster.lef"

[[rebuilt]]
committed = "handoff/a0/cluster/vpu_cluster_*.lib"
built = "build/handoff/a0/cluster/vpu_cluster_*.lib"

[[rebuilt]]
committed = "handoff/a0/cluster/vpu_cluster_*.sdc"
built = "build/handoff/a0/cluster/vpu_cluster_*.sdc"

[[rebuilt]]
committed = "handoff/a0/cluster/spares.csv"
built = "build/handoff/a0/cluster/spares.csv"

[[rebuilt]]
committed = "handoff/a0/cluster/scan_chains.rpt"
built = "build/handoff/a0/cluster/scan_chains.rpt"
