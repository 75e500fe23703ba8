kind = "block"
kit = "asap7"
cells = 50000

# The 1 GHz grade of the lane: the same function, outline, pins and limits as
# the 900 MHz lane, with the core clock at 1.0 ns.

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

# The SRAMs' power estimates scale with the clock: 2.5 and 3 mW at 900 MHz.
[power]
macro_mw = { fakeram7_256x32 = 2.78, fakeram7_128x64 = 3.34 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# The same outline as the 900 MHz lane: the partition at 52% utilization, 1.5:1.
[[goal]]
figure = "die_area_um2"
max = 8945
