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
