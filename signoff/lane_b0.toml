include = "signoff/lane.limits.toml"
design = "designs/lane_b0.json"

# The B0 lane is a metal-only ECO on the routed A0 lane, built by
# flow/lane_b0/lane_b0.mk. Its folders are the ECO variant's results, the B0
# synthesis, and the A0 lane that [frozen] starts from. A trial run elsewhere
# is judged with -D lane_b0_results=FOLDER -D lane_b0_synth=FOLDER.
[vars]
lane_b0_results = "build/lane_b0/results/asap7/lane/b0"
lane_b0_synth = "build/lane_b0/results/asap7/lane/synth"
lane_a0_results = "build/lane/results/asap7/lane/eco"

[files]
synth = "$lane_b0_synth/1_2_yosys.v"
odb = "$lane_b0_results/6_final.odb"
gds = "$lane_b0_results/6_final.gds"

# Only metal and via layers may change from A0
[frozen]
start = "$lane_a0_results/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1"]
except = ["u_execute.store_stall_b0_carry", "u_execute.store_stall_b0_low_any"]
reason = "B0 is a metal-only respin: the A0 cells, places and fill stay, and only spare cells gain connections. The two excepted nets are the outputs of spare_stall_9 and spare_stall_0, which A0 left unconnected, so each needs one new VIA12. On run b0-pads-1 both new VIA12 pads, 2 of 2, lie wholly inside the output pins' M1 shapes, which the splice checks, and the layer comparison below V1 finds no change. Every other pin keeps A0's VIA12"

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
model = ["build/b0/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/b0/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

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

# Committed hand-off views equal those of make handoff-lane-b0-views
[[rebuilt]]
committed = "handoff/b0/lane/vpu_lane.lef"
built = "build/handoff/b0/lane/vpu_lane.lef"

[[rebuilt]]
committed = "handoff/b0/lane/vpu_lane_*.lib"
built = "build/handoff/b0/lane/vpu_lane_*.lib"

[[rebuilt]]
committed = "handoff/b0/lane/vpu_lane_*.sdc"
built = "build/handoff/b0/lane/vpu_lane_*.sdc"

[[rebuilt]]
committed = "handoff/b0/lane/spares.csv"
built = "build/handoff/b0/lane/spares.csv"

[[rebuilt]]
committed = "handoff/b0/lane/scan_chains.rpt"
built = "build/handoff/b0/lane/scan_chains.rpt"
