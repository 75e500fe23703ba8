include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/lane/eco/6_final.odb"
gds = "build/lane/results/asap7/lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lane_shift.sdc"]

# Lane ports keep 30% of the period inside the lane
[[timing.port]]
name = "*"
input_ns = [0.0, 0.777]
output_ns = [0.0, 0.777]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# Committed hand-off views equal those of make handoff-lane
# power.md is left out, because it is taken from this sign-off's own report.
[[rebuilt]]
committed = "handoff/a0/lane/vpu_lane.lef"
built = "build/handoff/a0/lane/vpu_lane.lef"

[[rebuilt]]
committed = "handoff/a0/lane/vpu_lane_*.lib"
built = "build/handoff/a0/lane/vpu_lane_*.lib"

[[rebuilt]]
committed = "handoff/a0/lane/vpu_lane_*.sdc"
built = "build/handoff/a0/lane/vpu_lane_*.sdc"

[[rebuilt]]
committed = "handoff/a0/lane/spares.csv"
built = "build/handoff/a0/lane/spares.csv"

[[rebuilt]]
committed = "handoff/a0/lane/scan_chains.rpt"
built = "build/handoff/a0/lane/scan_chains.rpt"
