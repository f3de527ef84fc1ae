# Two-lane block with the stream-port fixes (level windermere), for inclusion in the top
# Makefile after the other tool includes. Release 1.1's files stay as they are: its RTL, model
# and bench go onto a copy in build/two_lane with release 1.2's patches (eco/saturation) and
# then the stream-port fixes (eco/stream_ports). Its layout runs the two-lane stages on that
# copy at 709 ps, with the pin stage of the grade, which places release 1.2's pins from
# their table.

TL_DIR := $(ROOT_DIR)/build/two_lane
TL_SRC := $(TL_DIR)/src
TL_PATCHES := $(addprefix $(ROOT_DIR)/eco/saturation/,rtl.patch model.patch tb.patch) \
	$(STREAM_PATCHES)
TL_DESIGN := $(TL_DIR)/design.json
TL_NETLIST := $(TL_DIR)/synth/synth.v
TL_FLOW := $(TL_DIR)/flow
TL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TL_DESIGN))
TL_CONFIG := signoff/windermere_two_lane.toml
TL_SDC := $(ROOT_DIR)/constraints/windermere_func.sdc
TL_SHIFT_SDC := $(ROOT_DIR)/constraints/windermere_shift.sdc
TL_PERIOD_NS := 0.709
TL_THREADS ?= 6
TL_LAYOUT_FLAGS := -no_init -no_splash -threads $(TL_THREADS) -exit

.PHONY: two-lane-source two-lane-synth

# Patched copy
# The design file of the copy names its sources from the project's root, as sign-off reads
# them.
$(TL_DESIGN): $(TL_PATCHES) $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard $(ROOT_DIR)/model/*.sv $(ROOT_DIR)/tb/*.sv)
	rm -rf $(TL_SRC) && mkdir -p $(TL_SRC)
	cd $(ROOT_DIR) && cp -r rtl model tb design.json $(TL_SRC)/
	for patch in $(TL_PATCHES); do \
	    patch -d $(TL_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "two lane: $$patch does not apply"; exit 1; }; \
	done
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	    d["files"] = [p + "/" + f for f in d["files"]]; d["bench"]["files"] = [p + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = p + "/" + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(TL_SRC)/design.json build/two_lane/src $@
	grep -q "parameter int LANES = 2$$" $(TL_SRC)/rtl/windermere.sv

two-lane-source: $(TL_DESIGN)

# Synthesis with the two-lane block's script and settings
$(TL_NETLIST): $(TL_DESIGN) $(SYNTH_SCRIPT) $(TL_SDC)
	mkdir -p $(dir $@)
	cd $(ROOT_DIR) && LANES=2 $(SYNTH) $(SYNTH_SCRIPT) $(dir $@) $(TL_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $@)/synth.log

two-lane-synth: $(TL_NETLIST)

# Layout stages
# Each stage reads the database of the one before it. The pin stage is the grade's, with
# its table of release 1.2's pins, and the other stages are the two-lane block's with its
# settings.
TL_STAGES := floorplan macros pins pdn taps scan_swap slices place scan_stitch cts route eco
tl_script = $(if $(filter pins,$(1)),$(FLOW)/grade/pins.tcl,$(FLOW)/$(1).tcl)
TL_STAGE_ENV = BUILD_DIR=$(TL_FLOW) NETLIST=$(TL_NETLIST) SDC_FILE=$(TL_SDC) SHIFT_SDC_FILE=$(TL_SHIFT_SDC)

$(TL_FLOW)/floorplan.odb: $(TL_NETLIST) $(call tl_script,floorplan) $(FLOW)/setup.tcl $(TL_SDC) $(TL_SHIFT_SDC)
$(TL_FLOW)/macros.odb: $(TL_FLOW)/floorplan.odb $(call tl_script,macros) $(FLOW)/names.tcl
$(TL_FLOW)/pins.odb: $(TL_FLOW)/macros.odb $(call tl_script,pins) $(FLOW)/grade/pins.tsv
$(TL_FLOW)/pdn.odb: $(TL_FLOW)/pins.odb $(call tl_script,pdn)
$(TL_FLOW)/taps.odb: $(TL_FLOW)/pdn.odb $(call tl_script,taps)
$(TL_FLOW)/scan_swap.odb: $(TL_FLOW)/taps.odb $(call tl_script,scan_swap)
$(TL_FLOW)/slices.odb: $(TL_FLOW)/scan_swap.odb $(call tl_script,slices)
$(TL_FLOW)/place.odb: $(TL_FLOW)/slices.odb $(call tl_script,place)
$(TL_FLOW)/scan_stitch.odb: $(TL_FLOW)/place.odb $(call tl_script,scan_stitch)
$(TL_FLOW)/cts.odb: $(TL_FLOW)/scan_stitch.odb $(call tl_script,cts)
$(TL_FLOW)/route.odb: $(TL_FLOW)/cts.odb $(call tl_script,route) $(FLOW)/recover.tcl
$(TL_FLOW)/eco.odb: $(TL_FLOW)/route.odb $(call tl_script,eco) $(FLOW)/recover.tcl

$(TL_FLOW)/%.odb:
	mkdir -p $(TL_FLOW)
	cd $(ROOT_DIR) && $(TL_STAGE_ENV) /usr/bin/time -f "two lane $*: %e s, %M kB" $(LAYOUT) $(TL_LAYOUT_FLAGS) -log $(TL_FLOW)/$*.log \
	    $(call tl_script,$*) > /dev/null 2> $(TL_FLOW)/$*.time || { tail -20 $(TL_FLOW)/$*.log; exit 1; }
	cat $(TL_FLOW)/$*.time

$(addprefix two-lane-,$(TL_STAGES)): two-lane-%: $(TL_FLOW)/%.odb
.PHONY: $(addprefix two-lane-,$(TL_STAGES))

# GDS: the routed DEF merged with the kit's cell layouts
# The own checks run the two-lane targets with BUILD_DIR set to this folder, where the
# two-lane rule already covers the file.
ifneq ($(abspath $(BUILD_DIR)),$(TL_FLOW))
$(TL_FLOW)/final.def: $(TL_FLOW)/eco.odb
$(TL_FLOW)/final.gds: $(TL_FLOW)/final.def $(FLOW)/gds.py
	cd $(ROOT_DIR) && $(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(TL_FLOW)/final.def -rd gds_file=$@ > $(TL_FLOW)/gds.log 2>&1 || { tail -20 $(TL_FLOW)/gds.log; exit 1; }
	grep "^gds:" $(TL_FLOW)/gds.log
endif

.PHONY: two-lane-route two-lane-gds
two-lane-route: $(TL_FLOW)/eco.odb
two-lane-gds: $(TL_FLOW)/final.gds

# Four-state run of the copy's RTL
.PHONY: two-lane-four-state
two-lane-four-state: $(TL_DESIGN)
	mkdir -p $(TL_DIR)/four_state
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + d["files"] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(TL_DESIGN) $(CELL_MODELS) > $(TL_DIR)/four_state/files.f
	cd $(ROOT_DIR) && $(POPPY) sim -f $(TL_DIR)/four_state/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps \
	    +test=$(SIM_RUN) +period_ns=$(TL_PERIOD_NS) > $(TL_DIR)/four_state/$(SIM_RUN).log 2>&1 || { tail -20 $(TL_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	tail -1 $(TL_DIR)/four_state/$(SIM_RUN).log | grep -qx "BENCH PASS" || { tail -20 $(TL_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	@echo "two lane four-state $(SIM_RUN): BENCH PASS"

# Equivalence of the routed netlist with the copy's RTL, and a netlist with its first XOR2
# changed that must be found
TL_EQ = EQ_NETLIST=$(TL_FLOW)/final.v EQ_SOURCES="$(TL_FILES)" EQ_STAGES=$(TL_DIR)/synth/stages
.PHONY: two-lane-equivalence two-lane-equivalence-bad

two-lane-equivalence: $(TL_FLOW)/eco.odb
	$(MAKE) --no-print-directory -o $(TL_FLOW)/final.v equivalence $(TL_EQ) EQ_RUN=$(ROOT_DIR)/build/equivalence/two_lane

two-lane-equivalence-bad: $(TL_FLOW)/eco.odb
	$(MAKE) --no-print-directory -o $(TL_FLOW)/final.v equivalence-bad $(TL_EQ) EQ_BROKEN=$(ROOT_DIR)/build/equivalence/two_lane_broken

# The stream-port tests must fail on each configuration's copy without the RTL fix: a beat
# that moves while rst_n is low (core_reset), a frame start taken where a commit lands
# (reconfigure) and an aborted frame start that never comes out (short_frames)
STREAM_BAD_DIR := $(ROOT_DIR)/build/stream_bad
STREAM_BAD_RUNS := core_reset:spec_in.beat.moved.at.clk.edge reconfigure:spectral.latency.[0-9]*.cycles,.above.the.limit short_frames:spectral.frame.*taken.at.spec_in.*not.out
stream_bad_patches = $(addprefix $(ROOT_DIR)/eco/saturation/,rtl.patch model.patch tb.patch) $(1) $(ROOT_DIR)/eco/stream_ports/tb.patch

# $(1) is the configuration, $(2) its patches ahead of the bench's and $(3) its clk period
define stream_bad_copy
	rm -rf $(STREAM_BAD_DIR)/$(1) && mkdir -p $(STREAM_BAD_DIR)/$(1)
	cd $(ROOT_DIR) && cp -r rtl model tb design.json $(STREAM_BAD_DIR)/$(1)/
	for patch in $(call stream_bad_patches,$(2)); do \
	    patch -d $(STREAM_BAD_DIR)/$(1) -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "stream bad: $$patch does not apply"; exit 1; }; \
	done
	cd $(STREAM_BAD_DIR)/$(1) && python3 -c 'import json,sys; d = json.load(open("design.json")); print("\n".join([sys.argv[1]] + d["files"] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(CELL_MODELS) > files.f
	for entry in $(STREAM_BAD_RUNS); do \
	    run=$${entry%%:*}; says=$${entry#*:}; \
	    if cd $(STREAM_BAD_DIR)/$(1) && $(POPPY) sim -f files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps \
	        +test=$$run +period_ns=$(3) > $$run.log 2>&1 && tail -1 $$run.log | grep -qx "BENCH PASS"; then \
	        echo "$(1) $$run passed without the stream-port fix"; exit 1; fi; \
	    grep -m1 "BENCH FAIL" $(STREAM_BAD_DIR)/$(1)/$$run.log | grep "BENCH FAIL $$says" || { echo "$(1) $$run failed for another reason"; exit 1; }; \
	done
endef

.PHONY: stream-bench-bad
stream-bench-bad:
	$(call stream_bad_copy,two_lane,,0.709)
	$(call stream_bad_copy,one_lane,$(addprefix $(ROOT_DIR)/eco/one_lane/,rtl.patch tb.patch),0.709)
	$(call stream_bad_copy,grade,$(ROOT_DIR)/eco/grade/rtl.patch,0.625)
