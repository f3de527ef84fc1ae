# Four-state RTL simulation of the testbench in Poppy

POPPY ?= poppy
SIM_DIR := $(ROOT_DIR)/build/simulation
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUN ?= reset_both
SIM_SEED ?= 1

.PHONY: four-state

# The run must end in BENCH PASS; the bench itself fails on any control output
# that is unknown once reset has acted.
four-state:
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(["$(CELL_MODELS)"] + d["files"] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' > $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps +test=$(SIM_RUN) +period_ns=0.709 > $(SIM_DIR)/$(SIM_RUN).log 2>&1 || { tail -20 $(SIM_DIR)/$(SIM_RUN).log; exit 1; }
	tail -1 $(SIM_DIR)/$(SIM_RUN).log | grep -qx "BENCH PASS" || { tail -20 $(SIM_DIR)/$(SIM_RUN).log; exit 1; }
	@echo "four-state $(SIM_RUN): BENCH PASS"

# The same run on a copy of the RTL whose stream buffers lose the reset of
# their valid flag must fail: out_tvalid is then unknown after reset.
.PHONY: four-state-bad
four-state-bad:
	mkdir -p $(SIM_DIR)/bad
	sed 's/valid_q <= 1.b0;/valid_q <= valid_q;/' rtl/stream_skid.sv > $(SIM_DIR)/bad/stream_skid.sv
	grep -q "valid_q <= valid_q;" $(SIM_DIR)/bad/stream_skid.sv
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(["$(CELL_MODELS)"] + [f if f != "rtl/stream_skid.sv" else "$(SIM_DIR)/bad/stream_skid.sv" for f in d["files"]] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' > $(SIM_DIR)/bad/files.f
	if $(POPPY) sim -f $(SIM_DIR)/bad/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps +test=$(SIM_RUN) +period_ns=0.709 > $(SIM_DIR)/bad/$(SIM_RUN).log 2>&1 && tail -1 $(SIM_DIR)/bad/$(SIM_RUN).log | grep -qx "BENCH PASS"; then echo "four-state run passed an RTL without output resets"; exit 1; fi
	grep -m1 "BENCH FAIL" $(SIM_DIR)/bad/$(SIM_RUN).log

# The bench at one lane. BENCH_LANES_1 builds the design with LANES = 1 and
# sets the bench's limits to match. Every run must end in BENCH PASS.
LANES1_DIR ?= $(SIM_DIR)/lanes1
LANES1_RUNS ?= workload random errors coefficients reconfigure short_frames long_frames core_reset fabric_reset reset_sweep reset_both
LANES1_SIM = $(POPPY) sim -D BENCH_LANES_1 --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps +period_ns=0.709

# File list of the bench, with RTL file $(1) replaced by $(2)
lanes1_files = python3 -c 'import json, sys; d = json.load(open("design.json")); print("\n".join(["$(CELL_MODELS)"] + [sys.argv[2] if f == sys.argv[1] else f for f in d["files"]] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' $(1) $(2)

.PHONY: bench-lanes1 bench-lanes1-bad

bench-lanes1:
	mkdir -p $(LANES1_DIR)
	$(call lanes1_files,none,none) > $(LANES1_DIR)/files.f
	@failed=""; for run in $(LANES1_RUNS); do \
	    $(LANES1_SIM) -f $(LANES1_DIR)/files.f +test=$$run > $(LANES1_DIR)/$$run.log 2>&1; \
	    if tail -1 $(LANES1_DIR)/$$run.log | grep -qx "BENCH PASS"; then echo "one lane $$run: BENCH PASS"; \
	    else tail -5 $(LANES1_DIR)/$$run.log; echo "one lane $$run: failed"; failed="$$failed $$run"; fi; \
	    grep "^FIGURE" $(LANES1_DIR)/$$run.log || true; \
	done; \
	test -z "$$failed" || { echo "one-lane runs failed:$$failed"; exit 1; }

# The one-lane workload must fail on three broken copies of the RTL. In
# swapped.sv the keystone pass swaps the two samples of every output beat, and
# in ks_no_rest.sv and sp_no_rest.sv an input port takes a beat on every edge.
# $(1) is the copy, $(2) the file it stands in for and $(3) the failure.
define lanes1_bad_run
	$(call lanes1_files,$(2),$(LANES1_DIR)/bad/$(1).sv) > $(LANES1_DIR)/bad/$(1).f
	if $(LANES1_SIM) -f $(LANES1_DIR)/bad/$(1).f +test=workload > $(LANES1_DIR)/bad/$(1).log 2>&1 && tail -1 $(LANES1_DIR)/bad/$(1).log | grep -qx "BENCH PASS"; then echo "one-lane workload passed $(1).sv"; exit 1; fi
	grep -m1 "BENCH FAIL" $(LANES1_DIR)/bad/$(1).log
	grep -q "BENCH FAIL $(3)" $(LANES1_DIR)/bad/$(1).log
endef

bench-lanes1-bad:
	mkdir -p $(LANES1_DIR)/bad
	sed 's/assign beat_result = {lane_result\[0\], even_result_q};/assign beat_result = {even_result_q, lane_result[0]};/' rtl/keystone_pass.sv > $(LANES1_DIR)/bad/swapped.sv
	grep -q "assign beat_result = {even_result_q, lane_result.0.};" $(LANES1_DIR)/bad/swapped.sv
	$(call lanes1_bad_run,swapped,rtl/keystone_pass.sv,ks_out frame 0 chirp 0 beat 0: expected)
	sed "s/in_gap <= in_handshake;/in_gap <= 1'b0;/" rtl/keystone_pass.sv > $(LANES1_DIR)/bad/ks_no_rest.sv
	test $$(grep -c "in_gap <= 1'b0;" $(LANES1_DIR)/bad/ks_no_rest.sv) -eq 2
	$(call lanes1_bad_run,ks_no_rest,rtl/keystone_pass.sv,ks_in_tready high in the cycle after an accepted beat)
	sed 's/in_ready_q <= in_ready_next && !(SERIAL && accept);/in_ready_q <= in_ready_next;/' rtl/sp_ctrl.sv > $(LANES1_DIR)/bad/sp_no_rest.sv
	grep -q "in_ready_q <= in_ready_next;" $(LANES1_DIR)/bad/sp_no_rest.sv
	$(call lanes1_bad_run,sp_no_rest,rtl/sp_ctrl.sv,spec_in_tready high in the cycle after an accepted beat)
