# Windermere-RVP sign-off configuration
include = "signoff/windermere.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/windermere_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/windermere_shift.sdc"]

# Port drivers and loads, and the ports the limits leave to the
# specification: hresetn and irq are timed with the AHB-Lite fabric
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["spec_in_*", "spec_out_*", "ks_in_*", "ks_out_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ahb_*", "hresetn", "irq"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift mode the functional ports keep their functional budgets, and the
# scan ports get 2 ns of the 10 ns cycle outside the block.
[[timing.port]]
name = ["spec_in_*", "spec_out_*", "ks_in_*", "ks_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = ["ahb_*", "hresetn", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*", "test_mode", "rst_n", "clk", "hclk"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Own models of both SRAMs: the kit's 256x64 model ORs each write into the old
# word, and the 128x64 macro ships none.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# Power from the sustained workload's full-load window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
