kind = "block"
kit = "asap7"
cells = 36000

# The 1 GHz grade of the cluster: the same function, outline, pins and port
# budgets as the 900 MHz cluster, with the core clock at 1.0 ns. The fabric
# link stays at 450 MHz, and the status outputs keep the 0.61 ns that the SoC
# takes outside.

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "link_rx_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "link_tx_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_mac_rate"
min = 0.98

[[goal]]
figure = "lanes_short_of_access"
value = "bench_lanes - bench_access_rate"
max = 1.0

# The same outline as the 900 MHz cluster, so that the grade drops into the
# same place in the SoC: two rows of four partitions, channels of at most
# 10 um, and the spine between them.
[[goal]]
figure = "die_area_um2"
max = 104640
