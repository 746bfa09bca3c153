include = "signoff/rseq.limits.toml"
design = "design.json"

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/rseq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rseq/base/6_final.odb"
gds = "build/flow/results/asap7/rseq/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/rseq_macro_fault.sv", "rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/rseq_macro_fault.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/rseq_macro_fault.sv", "rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/rseq_macro_fault.sv", "rtl/models/fakeram7_256x32.sv"]

# port budgets that the specification leaves to the block
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# a chip repeater drives every input and loads every output
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# outputs and inputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers sit at word addresses and the specification ignores address bits 1 and 0"

# The chip's grid and the block share the specification's 2.5% drop, because
# the two drops add. The block takes 2.0% from the bumps, and leaves 0.5% to
# the bumps, their pads and the chip's grid.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# supply fed at the chip's bumps over their pads
[power]
mode = "func"
# bump feed points, written by scripts/bump_sources.tcl; do not edit
sources.VDD = [["M9", 15.910, 29.500], ["M9", 15.910, 31.500], ["M9", 15.910, 33.500], ["M9", 15.910, 35.500], ["M9", 15.910, 37.500], ["M9", 15.910, 39.500], ["M9", 15.910, 41.500], ["M9", 15.910, 43.500], ["M9", 15.910, 45.500], ["M9", 20.910, 29.500], ["M9", 20.910, 31.500], ["M9", 20.910, 33.500], ["M9", 20.910, 35.500], ["M9", 20.910, 37.500], ["M9", 20.910, 39.500], ["M9", 20.910, 41.500], ["M9", 20.910, 43.500], ["M9", 20.910, 45.500], ["M9", 25.910, 29.500], ["M9", 25.910, 31.500], ["M9", 25.910, 33.500], ["M9", 25.910, 35.500], ["M9", 25.910, 37.500], ["M9", 25.910, 39.500], ["M9", 25.910, 41.500], ["M9", 25.910, 43.500], ["M9", 25.910, 45.500], ["M9", 15.910, 79.500], ["M9", 15.910, 81.500], ["M9", 15.910, 83.500], ["M9", 15.910, 85.500], ["M9", 15.910, 87.500], ["M9", 15.910, 89.500], ["M9", 15.910, 91.500], ["M9", 15.910, 93.500], ["M9", 15.910, 95.500], ["M9", 20.910, 79.500], ["M9", 20.910, 81.500], ["M9", 20.910, 83.500], ["M9", 20.910, 85.500], ["M9", 20.910, 87.500], ["M9", 20.910, 89.500], ["M9", 20.910, 91.500], ["M9", 20.910, 93.500], ["M9", 20.910, 95.500], ["M9", 25.910, 79.500], ["M9", 25.910, 81.500], ["M9", 25.910, 83.500], ["M9", 25.910, 85.500], ["M9", 25.910, 87.500], ["M9", 25.910, 89.500], ["M9", 25.910, 91.500], ["M9", 25.910, 93.500], ["M9", 25.910, 95.500], ["M9", 15.910, 129.500], ["M9", 15.910, 131.500], ["M9", 15.910, 133.500], ["M9", 15.910, 135.500], ["M9", 15.910, 137.500], ["M9", 15.910, 139.500], ["M9", 15.910, 141.500], ["M9", 15.910, 143.500], ["M9", 15.910, 145.500], ["M9", 20.910, 129.500], ["M9", 20.910, 131.500], ["M9", 20.910, 133.500], ["M9", 20.910, 135.500], ["M9", 20.910, 137.500], ["M9", 20.910, 139.500], ["M9", 20.910, 141.500], ["M9", 20.910, 143.500], ["M9", 20.910, 145.500], ["M9", 25.910, 129.500], ["M9", 25.910, 131.500], ["M9", 25.910, 133.500], ["M9", 25.910, 135.500], ["M9", 25.910, 137.500], ["M9", 25.910, 139.500], ["M9", 25.910, 141.500], ["M9", 25.910, 143.500], ["M9", 25.910, 145.500], ["M9", 65.910, 29.500], ["M9", 65.910, 31.500], ["M9", 65.910, 33.500], ["M9", 65.910, 35.500], ["M9", 65.910, 37.500], ["M9", 65.910, 39.500], ["M9", 65.910, 41.500], ["M9", 65.910, 43.500], ["M9", 65.910, 45.500], ["M9", 70.910, 29.500], ["M9", 70.910, 31.500], ["M9", 70.910, 33.500], ["M9", 70.910, 35.500], ["M9", 70.910, 37.500], ["M9", 70.910, 39.500], ["M9", 70.910, 41.500], ["M9", 70.910, 43.500], ["M9", 70.910, 45.500], ["M9", 75.910, 29.500], ["M9", 75.910, 31.500], ["M9", 75.910, 33.500], ["M9", 75.910, 35.500], ["M9", 75.910, 37.500], ["M9", 75.910, 39.500], ["M9", 75.910, 41.500], ["M9", 75.910, 43.500], ["M9", 75.910, 45.500], ["M9", 65.910, 79.500], ["M9", 65.910, 81.500], ["M9", 65.910, 83.500], ["M9", 65.910, 85.500], ["M9", 65.910, 87.500], ["M9", 65.910, 89.500], ["M9", 65.910, 91.500], ["M9", 65.910, 93.500], ["M9", 65.910, 95.500], ["M9", 70.910, 79.500], ["M9", 70.910, 81.500], ["M9", 70.910, 83.500], ["M9", 70.910, 85.500], ["M9", 70.910, 87.500], ["M9", 70.910, 89.500], ["M9", 70.910, 91.500], ["M9", 70.910, 93.500], ["M9", 70.910, 95.500], ["M9", 75.910, 79.500], ["M9", 75.910, 81.500], ["M9", 75.910, 83.500], ["M9", 75.910, 85.500], ["M9", 75.910, 87.500], ["M9", 75.910, 89.500], ["M9", 75.910, 91.500], ["M9", 75.910, 93.500], ["M9", 75.910, 95.500], ["M9", 65.910, 129.500], ["M9", 65.910, 131.500], ["M9", 65.910, 133.500], ["M9", 65.910, 135.500], ["M9", 65.910, 137.500], ["M9", 65.910, 139.500], ["M9", 65.910, 141.500], ["M9", 65.910, 143.500], ["M9", 65.910, 145.500], ["M9", 70.910, 129.500], ["M9", 70.910, 131.500], ["M9", 70.910, 133.500], ["M9", 70.910, 135.500], ["M9", 70.910, 137.500], ["M9", 70.910, 139.500], ["M9", 70.910, 141.500], ["M9", 70.910, 143.500], ["M9", 70.910, 145.500], ["M9", 75.910, 129.500], ["M9", 75.910, 131.500], ["M9", 75.910, 133.500], ["M9", 75.910, 135.500], ["M9", 75.910, 137.500], ["M9", 75.910, 139.500], ["M9", 75.910, 141.500], ["M9", 75.910, 143.500], ["M9", 75.910, 145.500], ["M9", 115.910, 29.500], ["M9", 115.910, 31.500], ["M9", 115.910, 33.500], ["M9", 115.910, 35.500], ["M9", 115.910, 37.500], ["M9", 115.910, 39.500], ["M9", 115.910, 41.500], ["M9", 115.910, 43.500], ["M9", 115.910, 45.500], ["M9", 120.910, 29.500], ["M9", 120.910, 31.500], ["M9", 120.910, 33.500], ["M9", 120.910, 35.500], ["M9", 120.910, 37.500], ["M9", 120.910, 39.500], ["M9", 120.910, 41.500], ["M9", 120.910, 43.500], ["M9", 120.910, 45.500], ["M9", 125.910, 29.500], ["M9", 125.910, 31.500], ["M9", 125.910, 33.500], ["M9", 125.910, 35.500], ["M9", 125.910, 37.500], ["M9", 125.910, 39.500], ["M9", 125.910, 41.500], ["M9", 125.910, 43.500], ["M9", 125.910, 45.500], ["M9", 115.910, 79.500], ["M9", 115.910, 81.500], ["M9", 115.910, 83.500], ["M9", 115.910, 85.500], ["M9", 115.910, 87.500], ["M9", 115.910, 89.500], ["M9", 115.910, 91.500], ["M9", 115.910, 93.500], ["M9", 115.910, 95.500], ["M9", 120.910, 79.500], ["M9", 120.910, 81.500], ["M9", 120.910, 83.500], ["M9", 120.910, 85.500], ["M9", 120.910, 87.500], ["M9", 120.910, 89.500], ["M9", 120.910, 91.500], ["M9", 120.910, 93.500], ["M9", 120.910, 95.500], ["M9", 125.910, 79.500], ["M9", 125.910, 81.500], ["M9", 125.910, 83.500], ["M9", 125.910, 85.500], ["M9", 125.910, 87.500], ["M9", 125.910, 89.500], ["M9", 125.910, 91.500], ["M9", 125.910, 93.500], ["M9", 125.910, 95.500], ["M9", 115.910, 129.500], ["M9", 115.910, 131.500], ["M9", 115.910, 133.500], ["M9", 115.910, 135.500], ["M9", 115.910, 137.500], ["M9", 115.910, 139.500], ["M9", 115.910, 141.500], ["M9", 115.910, 143.500], ["M9", 115.910, 145.500], ["M9", 120.910, 129.500], ["M9", 120.910, 131.500], ["M9", 120.910, 133.500], ["M9", 120.910, 135.500], ["M9", 120.910, 137.500], ["M9", 120.910, 139.500], ["M9", 120.910, 141.500], ["M9", 120.910, 143.500], ["M9", 120.910, 145.500], ["M9", 125.910, 129.500], ["M9", 125.910, 131.500], ["M9", 125.910, 133.500], ["M9", 125.910, 135.500], ["M9", 125.910, 137.500], ["M9", 125.910, 139.500], ["M9", 125.910, 141.500], ["M9", 125.910, 143.500], ["M9", 125.910, 145.500]]
sources.VSS = [["M9", 3.410, 4.500], ["M9", 3.410, 6.500], ["M9", 3.410, 8.500], ["M9", 3.410, 10.500], ["M9", 3.410, 12.500], ["M9", 3.410, 14.500], ["M9", 3.410, 16.500], ["M9", 3.410, 18.500], ["M9", 3.410, 20.500], ["M9", 8.410, 4.500], ["M9", 8.410, 6.500], ["M9", 8.410, 8.500], ["M9", 8.410, 10.500], ["M9", 8.410, 12.500], ["M9", 8.410, 14.500], ["M9", 8.410, 16.500], ["M9", 8.410, 18.500], ["M9", 8.410, 20.500], ["M9", 13.410, 4.500], ["M9", 13.410, 6.500], ["M9", 13.410, 8.500], ["M9", 13.410, 10.500], ["M9", 13.410, 12.500], ["M9", 13.410, 14.500], ["M9", 13.410, 16.500], ["M9", 13.410, 18.500], ["M9", 13.410, 20.500], ["M9", 3.410, 54.500], ["M9", 3.410, 56.500], ["M9", 3.410, 58.500], ["M9", 3.410, 60.500], ["M9", 3.410, 62.500], ["M9", 3.410, 64.500], ["M9", 3.410, 66.500], ["M9", 3.410, 68.500], ["M9", 3.410, 70.500], ["M9", 8.410, 54.500], ["M9", 8.410, 56.500], ["M9", 8.410, 58.500], ["M9", 8.410, 60.500], ["M9", 8.410, 62.500], ["M9", 8.410, 64.500], ["M9", 8.410, 66.500], ["M9", 8.410, 68.500], ["M9", 8.410, 70.500], ["M9", 13.410, 54.500], ["M9", 13.410, 56.500], ["M9", 13.410, 58.500], ["M9", 13.410, 60.500], ["M9", 13.410, 62.500], ["M9", 13.410, 64.500], ["M9", 13.410, 66.500], ["M9", 13.410, 68.500], ["M9", 13.410, 70.500], ["M9", 3.410, 104.500], ["M9", 3.410, 106.500], ["M9", 3.410, 108.500], ["M9", 3.410, 110.500], ["M9", 3.410, 112.500], ["M9", 3.410, 114.500], ["M9", 3.410, 116.500], ["M9", 3.410, 118.500], ["M9", 3.410, 120.500], ["M9", 8.410, 104.500], ["M9", 8.410, 106.500], ["M9", 8.410, 108.500], ["M9", 8.410, 110.500], ["M9", 8.410, 112.500], ["M9", 8.410, 114.500], ["M9", 8.410, 116.500], ["M9", 8.410, 118.500], ["M9", 8.410, 120.500], ["M9", 13.410, 104.500], ["M9", 13.410, 106.500], ["M9", 13.410, 108.500], ["M9", 13.410, 110.500], ["M9", 13.410, 112.500], ["M9", 13.410, 114.500], ["M9", 13.410, 116.500], ["M9", 13.410, 118.500], ["M9", 13.410, 120.500], ["M9", 3.410, 154.500], ["M9", 3.410, 156.500], ["M9", 3.410, 158.500], ["M9", 3.410, 160.500], ["M9", 8.410, 154.500], ["M9", 8.410, 156.500], ["M9", 8.410, 158.500], ["M9", 8.410, 160.500], ["M9", 13.410, 154.500], ["M9", 13.410, 156.500], ["M9", 13.410, 158.500], ["M9", 13.410, 160.500], ["M9", 53.410, 4.500], ["M9", 53.410, 6.500], ["M9", 53.410, 8.500], ["M9", 53.410, 10.500], ["M9", 53.410, 12.500], ["M9", 53.410, 14.500], ["M9", 53.410, 16.500], ["M9", 53.410, 18.500], ["M9", 53.410, 20.500], ["M9", 58.410, 4.500], ["M9", 58.410, 6.500], ["M9", 58.410, 8.500], ["M9", 58.410, 10.500], ["M9", 58.410, 12.500], ["M9", 58.410, 14.500], ["M9", 58.410, 16.500], ["M9", 58.410, 18.500], ["M9", 58.410, 20.500], ["M9", 63.410, 4.500], ["M9", 63.410, 6.500], ["M9", 63.410, 8.500], ["M9", 63.410, 10.500], ["M9", 63.410, 12.500], ["M9", 63.410, 14.500], ["M9", 63.410, 16.500], ["M9", 63.410, 18.500], ["M9", 63.410, 20.500], ["M9", 53.410, 54.500], ["M9", 53.410, 56.500], ["M9", 53.410, 58.500], ["M9", 53.410, 60.500], ["M9", 53.410, 62.500], ["M9", 53.410, 64.500], ["M9", 53.410, 66.500], ["M9", 53.410, 68.500], ["M9", 53.410, 70.500], ["M9", 58.410, 54.500], ["M9", 58.410, 56.500], ["M9", 58.410, 58.500], ["M9", 58.410, 60.500], ["M9", 58.410, 62.500], ["M9", 58.410, 64.500], ["M9", 58.410, 66.500], ["M9", 58.410, 68.500], ["M9", 58.410, 70.500], ["M9", 63.410, 54.500], ["M9", 63.410, 56.500], ["M9", 63.410, 58.500], ["M9", 63.410, 60.500], ["M9", 63.410, 62.500], ["M9", 63.410, 64.500], ["M9", 63.410, 66.500], ["M9", 63.410, 68.500], ["M9", 63.410, 70.500], ["M9", 53.410, 104.500], ["M9", 53.410, 106.500], ["M9", 53.410, 108.500], ["M9", 53.410, 110.500], ["M9", 53.410, 112.500], ["M9", 53.410, 114.500], ["M9", 53.410, 116.500], ["M9", 53.410, 118.500], ["M9", 53.410, 120.500], ["M9", 58.410, 104.500], ["M9", 58.410, 106.500], ["M9", 58.410, 108.500], ["M9", 58.410, 110.500], ["M9", 58.410, 112.500], ["M9", 58.410, 114.500], ["M9", 58.410, 116.500], ["M9", 58.410, 118.500], ["M9", 58.410, 120.500], ["M9", 63.410, 104.500], ["M9", 63.410, 106.500], ["M9", 63.410, 108.500], ["M9", 63.410, 110.500], ["M9", 63.410, 112.500], ["M9", 63.410, 114.500], ["M9", 63.410, 116.500], ["M9", 63.410, 118.500], ["M9", 63.410, 120.500], ["M9", 53.410, 154.500], ["M9", 53.410, 156.500], ["M9", 53.410, 158.500], ["M9", 53.410, 160.500], ["M9", 58.410, 154.500], ["M9", 58.410, 156.500], ["M9", 58.410, 158.500], ["M9", 58.410, 160.500], ["M9", 63.410, 154.500], ["M9", 63.410, 156.500], ["M9", 63.410, 158.500], ["M9", 63.410, 160.500], ["M9", 103.410, 4.500], ["M9", 103.410, 6.500], ["M9", 103.410, 8.500], ["M9", 103.410, 10.500], ["M9", 103.410, 12.500], ["M9", 103.410, 14.500], ["M9", 103.410, 16.500], ["M9", 103.410, 18.500], ["M9", 103.410, 20.500], ["M9", 108.410, 4.500], ["M9", 108.410, 6.500], ["M9", 108.410, 8.500], ["M9", 108.410, 10.500], ["M9", 108.410, 12.500], ["M9", 108.410, 14.500], ["M9", 108.410, 16.500], ["M9", 108.410, 18.500], ["M9", 108.410, 20.500], ["M9", 113.410, 4.500], ["M9", 113.410, 6.500], ["M9", 113.410, 8.500], ["M9", 113.410, 10.500], ["M9", 113.410, 12.500], ["M9", 113.410, 14.500], ["M9", 113.410, 16.500], ["M9", 113.410, 18.500], ["M9", 113.410, 20.500], ["M9", 103.410, 54.500], ["M9", 103.410, 56.500], ["M9", 103.410, 58.500], ["M9", 103.410, 60.500], ["M9", 103.410, 62.500], ["M9", 103.410, 64.500], ["M9", 103.410, 66.500], ["M9", 103.410, 68.500], ["M9", 103.410, 70.500], ["M9", 108.410, 54.500], ["M9", 108.410, 56.500], ["M9", 108.410, 58.500], ["M9", 108.410, 60.500], ["M9", 108.410, 62.500], ["M9", 108.410, 64.500], ["M9", 108.410, 66.500], ["M9", 108.410, 68.500], ["M9", 108.410, 70.500], ["M9", 113.410, 54.500], ["M9", 113.410, 56.500], ["M9", 113.410, 58.500], ["M9", 113.410, 60.500], ["M9", 113.410, 62.500], ["M9", 113.410, 64.500], ["M9", 113.410, 66.500], ["M9", 113.410, 68.500], ["M9", 113.410, 70.500], ["M9", 103.410, 104.500], ["M9", 103.410, 106.500], ["M9", 103.410, 108.500], ["M9", 103.410, 110.500], ["M9", 103.410, 112.500], ["M9", 103.410, 114.500], ["M9", 103.410, 116.500], ["M9", 103.410, 118.500], ["M9", 103.410, 120.500], ["M9", 108.410, 104.500], ["M9", 108.410, 106.500], ["M9", 108.410, 108.500], ["M9", 108.410, 110.500], ["M9", 108.410, 112.500], ["M9", 108.410, 114.500], ["M9", 108.410, 116.500], ["M9", 108.410, 118.500], ["M9", 108.410, 120.500], ["M9", 113.410, 104.500], ["M9", 113.410, 106.500], ["M9", 113.410, 108.500], ["M9", 113.410, 110.500], ["M9", 113.410, 112.500], ["M9", 113.410, 114.500], ["M9", 113.410, 116.500], ["M9", 113.410, 118.500], ["M9", 113.410, 120.500], ["M9", 103.410, 154.500], ["M9", 103.410, 156.500], ["M9", 103.410, 158.500], ["M9", 103.410, 160.500], ["M9", 108.410, 154.500], ["M9", 108.410, 156.500], ["M9", 108.410, 158.500], ["M9", 108.410, 160.500], ["M9", 113.410, 154.500], ["M9", 113.410, 156.500], ["M9", 113.410, 158.500], ["M9", 113.410, 160.500]]
# end of bump feed points
