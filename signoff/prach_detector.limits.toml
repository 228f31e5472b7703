# Basslet-PRACH detector, one flat level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000                  # planned about 50,000; a ceiling at twice the estimate

[limits]
ir_drop_pct = 2                 # static drop per rail

[routing]
top_layer = "M7"                # signals M1 to M7; M7 at two-thirds of its tracks
top_supply_layer = "M9"         # power on M8 and M9

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.5, fakeram7_128x64 = 1.5 }

# Clocks: functional at SS with OCV, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Tone stream, west edge, on clk
[[timing.port]]
name = "s_axis_tone_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Results stream, east edge, on clk
[[timing.port]]
name = "m_axis_result_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite control, east edge, on axi_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput: one root over eight streams
[[goal]]
figure = "bench_root_cycles"
max = 2400

# Outline fixed at RTL freeze: 52% utilization at 1.5:1 from the measured areas
# (core 288.576 x 192.510 um, die 292.896 x 196.830 um)
[[goal]]
figure = "die_area_um2"
min = 57650
max = 57651
