# Windermere-RVP at one lane, flat block on ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells at one lane; the ceiling is twice the plan.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power for the static IR-drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2

# Core clock 1.41 GHz and fabric clock 400 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Streams: the FFT engine abuts on the west edge
[[timing.port]]
name = ["spec_in_*", "spec_out_*", "ks_in_*", "ks_out_*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# AHB-Lite configuration port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Sustained throughput at one lane: one 512-sample chirp in 512 cycles a pass
[[goal]]
figure = "bench_spectral_chirp_cycles"
max = 512

[[goal]]
figure = "bench_keystone_chirp_cycles"
max = 512

# Latency: spectral input beat to output beat, keystone bank read to output beat
[[goal]]
figure = "bench_spectral_latency_cycles"
max = 8

[[goal]]
figure = "bench_keystone_latency_cycles"
max = 12

# Outline fixed by the 62% starting utilization at 1.5:1 from the first synthesis at one
# lane: die 151.362 x 224.91 um (core 147.042 x 220.59 um inside a 2.16 um margin)
[[goal]]
figure = "die_area_um2"
max = 34043
