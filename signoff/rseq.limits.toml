# Jambi-RSEQ sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 50,000 standard cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated power of each SRAM macro at sustained load
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress, west edge
[[timing.port]]
name = "ing_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

# egress, east edge
[[timing.port]]
name = "egr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# time base, south edge
[[timing.port]]
name = "time_base*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

# AXI4-Lite, south edge, on the AXI clock
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# one decision per cycle, sustained, from the workload run
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 1000

# epoch close to first decision at the egress
[[goal]]
figure = "bench_close_to_decision_max"
max = 16

# full at-speed MBIST run
[[goal]]
figure = "bench_mbist_cycles"
max = 25000

# outline from 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 24600
