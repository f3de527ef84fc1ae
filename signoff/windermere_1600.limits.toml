# Windermere-RVP at the 1.6 GHz speed grade, flat block on ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 85,000 cells. Synthesis may hold 1.5 times this
# figure, so 113,000 puts the ceiling at twice the plan.
cells = 113000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power for the static IR-drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2

# Core clock 1.6 GHz and fabric clock 400 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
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

# Sustained throughput at 2 lanes: one 512-sample chirp in 256 cycles a pass
[[goal]]
figure = "bench_spectral_chirp_cycles"
max = 256

[[goal]]
figure = "bench_keystone_chirp_cycles"
max = 256

# Latency: spectral input beat to output beat, keystone bank read to output beat
[[goal]]
figure = "bench_spectral_latency_cycles"
max = 8

[[goal]]
figure = "bench_keystone_latency_cycles"
max = 12

# The two-lane block's outline, so that the faster grade drops into the same floorplan:
# die 164.646 x 244.89 um (core 160.326 x 240.57 um inside a 2.16 um margin)
[[goal]]
figure = "die_area_um2"
max = 40321
