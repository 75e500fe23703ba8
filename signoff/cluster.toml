include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

# The flow's results folder; a trial run of the flow elsewhere is judged with
# -D cluster_results=FOLDER
[vars]
cluster_results = "build/cluster/results/asap7/cluster/base"

[files]
synth = "$cluster_results/1_2_yosys.v"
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
lef = "build/lane/views/vpu_lane.lef"
gds = "build/lane/results/asap7/lane/eco/6_final.gds"
lib = { slow = "build/lane/views/vpu_lane_slow.lib", fast = "build/lane/views/vpu_lane_fast.lib", typical = "build/lane/views/vpu_lane_typical.lib" }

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
