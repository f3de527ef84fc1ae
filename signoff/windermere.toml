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
