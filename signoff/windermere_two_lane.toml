# Windermere-RVP, the two-lane block with release 1.2's function and the stream-port fixes,
# laid out anew on release 1.2's outline, pins and macros
include = "signoff/windermere.limits.toml"
name = "windermere-two-lane"
design = "build/two_lane/design.json"

[vars]
copy = "build/two_lane"
layout = "build/two_lane/flow"

[files]
synth = "$copy/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The block takes release 1.2's place in the SoC, so its ports, pins, pin order and
# outline are those of release 1.2's routed block, which make signoff builds first. Its
# cells and wires are its own.
[frozen]
start = "build/saturation/layout/saturation.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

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

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_config.request_q", "u_host.u_coef.request_q", "u_host.u_events.seen_q"]
stages = 3
gated_by = ["core_reset_q", "u_host.u_fabric_watch.u_resample.stage_q"]
reason = "commit and coefficient request toggles and event acknowledges into clk, held at 0 while either side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_config.taken_q", "u_host.u_coef.acknowledge_q", "u_host.u_events.toggle_q"]
stages = 3
gated_by = ["u_host.fabric_reset_q", "u_host.u_core_watch.u_resample.stage_q"]
reason = "commit and coefficient acknowledges and event toggles into hclk, held at 0 while either side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_events.level_q"]
gated_by = ["u_host.fabric_reset_q", "u_host.u_core_watch.u_resample.stage_q"]
reason = "busy levels of both passes, registered in clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_q*", "u_host.u_core_watch.u_reset_sync.stage_q*"]
modes = ["func"]
reason = "the core reset asserts at any time: it clears the core's reset synchronizer and the fabric side's partner-reset synchronizer, and two resample flops follow the latter"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host.u_fabric_watch.u_reset_sync.stage_q*"]
modes = ["func"]
reason = "the fabric reset is synchronous to hclk but asserts at any time against clk: it clears the core side's partner-reset synchronizer, and two resample flops follow it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset_resample.stage_q*"]
modes = ["func"]
reason = "the reset synchronizer's test-mode bypass: test_mode is 0 in functional mode, so rst_n reaches the core reset's resample flops only through the synchronizer's two flops"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_config.holding_q"]
reason = "committed set, held until acknowledged and loaded by an enable from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_coef.write_q", "u_host.u_coef.phase_q", "u_host.u_coef.pair_q", "u_host.u_coef.last_taps_q", "u_host.u_registers.staged_q"]
reason = "coefficient request, held until acknowledged and loaded by an enable from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_coef.response_refused_q", "u_host.u_coef.response_taps_q"]
reason = "keystone answer, held until the next request and loaded by an enable from the acknowledge synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "in test_mode the reset synchronizers pass the reset ports straight through to the partner-reset resample flops"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and so are IDLE and BUSY, so only htrans[1] decides a transfer"

# Idle clock gates. The main bench may not bind into the design, so a second
# bench does. Its files are the main bench's and tb/gate_idle_bind.sv, and
# must follow that list.
[[extra_bench]]
top = "windermere_tb"
files = ["$copy/src/model/windermere_model.sv", "$copy/src/tb/windermere_tb_pkg.sv", "$copy/src/tb/gate_idle_checker.sv", "$copy/src/tb/gate_idle_bind.sv", "$copy/src/tb/windermere_scoreboard.sv", "$copy/src/tb/ahb_master.sv", "$copy/src/tb/stream_source.sv", "$copy/src/tb/stream_sink.sv", "$copy/src/tb/windermere_tb.sv"]
plusargs = ["+test=workload +idle_gates"]

# Only the idle gate run sees this fault. The copy is made again from rtl/, so the
# fault reaches it, and its mutants step stands in.
[[fault]]
patch = "tests/faults/bank_gate_open.patch"
command = "make two-lane-mutants SIGNOFF_CORES=4"
says = "BENCH FAIL clock edges in the idle window"
