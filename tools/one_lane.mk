# One-lane derivative (level windermere_one_lane), for inclusion in the top Makefile after
# the other tool includes. The two-lane block's files stay as they are: its RTL, model and
# bench go onto a copy in build/one_lane with release 1.2's patches (eco/saturation) and
# then the derivative's own (eco/one_lane), which set LANES = 1 as the top's default and
# the bench's lane count. Its layout runs the two-lane stages on that copy, except where
# flow/one_lane/ has a stage script of its own.

OL_DIR := $(ROOT_DIR)/build/one_lane
OL_SRC := $(OL_DIR)/src
OL_PATCHES := $(addprefix $(ROOT_DIR)/eco/saturation/,rtl.patch model.patch tb.patch) \
	$(addprefix $(ROOT_DIR)/eco/one_lane/,rtl.patch tb.patch) \
	$(STREAM_PATCHES)
OL_DESIGN := $(OL_DIR)/design.json
OL_NETLIST := $(OL_DIR)/synth/synth.v
OL_FLOW := $(OL_DIR)/flow
OL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(OL_DESIGN))
OL_CONFIG := signoff/windermere_one_lane.toml
OL_THREADS ?= 6
OL_LAYOUT_FLAGS := -no_init -no_splash -threads $(OL_THREADS) -exit

.PHONY: one-lane-source one-lane-synth

# Patched copy
# The design file of the copy names its sources from the project's root, as sign-off reads
# them, and claims the one-lane chirp figure.
$(OL_DESIGN): $(OL_PATCHES) $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard $(ROOT_DIR)/model/*.sv $(ROOT_DIR)/tb/*.sv)
	rm -rf $(OL_SRC) && mkdir -p $(OL_SRC)
	cd $(ROOT_DIR) && cp -r rtl model tb design.json $(OL_SRC)/
	for patch in $(OL_PATCHES); do \
	    patch -d $(OL_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "one lane: $$patch does not apply"; exit 1; }; \
	done
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	    d["files"] = [p + "/" + f for f in d["files"]]; d["bench"]["files"] = [p + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = p + "/" + d["model"]; d["goal"]["claimed"] = 512; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(OL_SRC)/design.json build/one_lane/src $@
	grep -q "parameter int LANES = 1$$" $(OL_SRC)/rtl/windermere.sv

one-lane-source: $(OL_DESIGN)

# Synthesis with the two-lane block's script and settings
$(OL_NETLIST): $(OL_DESIGN) $(SYNTH_SCRIPT) $(ROOT_DIR)/constraints/windermere_func.sdc
	mkdir -p $(dir $@)
	cd $(ROOT_DIR) && LANES=1 $(SYNTH) $(SYNTH_SCRIPT) $(dir $@) $(OL_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $@)/synth.log

one-lane-synth: $(OL_NETLIST)

# Layout stages
# Each stage reads the database of the one before it. A stage script in flow/one_lane/
# takes the place of the two-lane one of its name.
OL_STAGES := floorplan macros pins pdn taps scan_swap slices place scan_stitch cts route eco
ol_script = $(if $(wildcard $(FLOW)/one_lane/$(1).tcl),$(FLOW)/one_lane/$(1).tcl,$(FLOW)/$(1).tcl)
OL_STAGE_ENV = BUILD_DIR=$(OL_FLOW) NETLIST=$(OL_NETLIST)

$(OL_FLOW)/floorplan.odb: $(OL_NETLIST) $(call ol_script,floorplan) $(FLOW)/setup.tcl
$(OL_FLOW)/macros.odb: $(OL_FLOW)/floorplan.odb $(call ol_script,macros) $(FLOW)/names.tcl
$(OL_FLOW)/pins.odb: $(OL_FLOW)/macros.odb $(call ol_script,pins) $(FLOW)/grade/pins.tcl $(FLOW)/one_lane/pins.tsv
$(OL_FLOW)/pdn.odb: $(OL_FLOW)/pins.odb $(call ol_script,pdn)
$(OL_FLOW)/taps.odb: $(OL_FLOW)/pdn.odb $(call ol_script,taps)
$(OL_FLOW)/scan_swap.odb: $(OL_FLOW)/taps.odb $(call ol_script,scan_swap)
$(OL_FLOW)/slices.odb: $(OL_FLOW)/scan_swap.odb $(call ol_script,slices)
$(OL_FLOW)/place.odb: $(OL_FLOW)/slices.odb $(call ol_script,place)
$(OL_FLOW)/scan_stitch.odb: $(OL_FLOW)/place.odb $(call ol_script,scan_stitch)
$(OL_FLOW)/cts.odb: $(OL_FLOW)/scan_stitch.odb $(call ol_script,cts)
$(OL_FLOW)/route.odb: $(OL_FLOW)/cts.odb $(call ol_script,route)
$(OL_FLOW)/eco.odb: $(OL_FLOW)/route.odb $(call ol_script,eco)

$(OL_FLOW)/%.odb:
	mkdir -p $(OL_FLOW)
	cd $(ROOT_DIR) && $(OL_STAGE_ENV) /usr/bin/time -f "one lane $*: %e s, %M kB" $(LAYOUT) $(OL_LAYOUT_FLAGS) -log $(OL_FLOW)/$*.log \
	    $(call ol_script,$*) > /dev/null 2> $(OL_FLOW)/$*.time || { tail -20 $(OL_FLOW)/$*.log; exit 1; }
	cat $(OL_FLOW)/$*.time

$(addprefix one-lane-,$(OL_STAGES)): one-lane-%: $(OL_FLOW)/%.odb
.PHONY: $(addprefix one-lane-,$(OL_STAGES))

# GDS: the routed DEF merged with the kit's cell layouts
# The own checks run the two-lane targets with BUILD_DIR set to this folder, where the
# two-lane rule already covers the file.
ifneq ($(abspath $(BUILD_DIR)),$(OL_FLOW))
$(OL_FLOW)/final.def: $(OL_FLOW)/eco.odb
$(OL_FLOW)/final.gds: $(OL_FLOW)/final.def $(FLOW)/gds.py
	cd $(ROOT_DIR) && $(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(OL_FLOW)/final.def -rd gds_file=$@ > $(OL_FLOW)/gds.log 2>&1 || { tail -20 $(OL_FLOW)/gds.log; exit 1; }
	grep "^gds:" $(OL_FLOW)/gds.log
endif

.PHONY: one-lane-route one-lane-gds
one-lane-route: $(OL_FLOW)/eco.odb
one-lane-gds: $(OL_FLOW)/final.gds

# Four-state run of the derivative's RTL
.PHONY: one-lane-four-state
one-lane-four-state: $(OL_DESIGN)
	mkdir -p $(OL_DIR)/four_state
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + d["files"] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(OL_DESIGN) $(CELL_MODELS) > $(OL_DIR)/four_state/files.f
	cd $(ROOT_DIR) && $(POPPY) sim -f $(OL_DIR)/four_state/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps \
	    +test=$(SIM_RUN) +period_ns=0.709 > $(OL_DIR)/four_state/$(SIM_RUN).log 2>&1 || { tail -20 $(OL_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	tail -1 $(OL_DIR)/four_state/$(SIM_RUN).log | grep -qx "BENCH PASS" || { tail -20 $(OL_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	@echo "one lane four-state $(SIM_RUN): BENCH PASS"

# Equivalence of the routed netlist with the derivative's RTL, and a netlist with its first
# XOR2 changed that must be found (61 s on run 33). With the first XOR2 that feeds a register,
# run 33's netlist left the search without an answer after 663 s (exit 2), as run 21's first
# XOR2 had after seven minutes.
OL_EQ = EQ_NETLIST=$(OL_FLOW)/final.v EQ_SOURCES="$(OL_FILES)" EQ_STAGES=$(OL_DIR)/synth/stages
.PHONY: one-lane-equivalence one-lane-equivalence-bad

one-lane-equivalence: $(OL_FLOW)/eco.odb
	$(MAKE) --no-print-directory -o $(OL_FLOW)/final.v equivalence $(OL_EQ) EQ_RUN=$(ROOT_DIR)/build/equivalence/one_lane

one-lane-equivalence-bad: $(OL_FLOW)/eco.odb
	$(MAKE) --no-print-directory -o $(OL_FLOW)/final.v equivalence-bad $(OL_EQ) EQ_BROKEN=$(ROOT_DIR)/build/equivalence/one_lane_broken

# The derivative's bench must fail on its copy with the crossbar's sample halves swapped,
# which only the one-lane datapath has
.PHONY: one-lane-bench-bad
one-lane-bench-bad: $(OL_DESIGN)
	rm -rf $(OL_DIR)/bad_bench && mkdir -p $(OL_DIR)/bad_bench
	cp -r $(OL_SRC)/rtl $(OL_DIR)/bad_bench/
	sed -i 's/assign lane_word\[bank\]\[0\] = odd_q ? bank_data\[bank\]\[63:32\] : bank_data\[bank\]\[31:0\];/assign lane_word[bank][0] = odd_q ? bank_data[bank][31:0] : bank_data[bank][63:32];/' \
	    $(OL_DIR)/bad_bench/rtl/tap_crossbar.sv
	grep -q "odd_q ? bank_data\[bank\]\[31:0\]" $(OL_DIR)/bad_bench/rtl/tap_crossbar.sv
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + [f.replace(sys.argv[3], sys.argv[4]) for f in d["files"]] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(OL_DESIGN) $(CELL_MODELS) build/one_lane/src/rtl build/one_lane/bad_bench/rtl > $(OL_DIR)/bad_bench/files.f
	if cd $(ROOT_DIR) && $(POPPY) sim -f $(OL_DIR)/bad_bench/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps \
	    +test=workload +period_ns=0.709 > $(OL_DIR)/bad_bench/workload.log 2>&1 && tail -1 $(OL_DIR)/bad_bench/workload.log | grep -qx "BENCH PASS"; \
	    then echo "the one-lane bench passed swapped sample halves"; exit 1; fi
	grep -m1 "BENCH FAIL" $(OL_DIR)/bad_bench/workload.log
