# Speed grade at 1.6 GHz (level windermere_1600), for inclusion in the top Makefile after the
# other tool includes. The two-lane block's files stay as they are: its RTL, model and bench
# go onto a copy in build/grade with release 1.2's patches (eco/saturation) and then the
# grade's own (eco/grade), and the copy's design file gives clk 625 ps. Its layout runs the
# two-lane stages on that copy with the grade's constraints, except where flow/grade/ has
# a stage script of its own.

GR_DIR := $(ROOT_DIR)/build/grade
GR_SRC := $(GR_DIR)/src
GR_PATCHES := $(addprefix $(ROOT_DIR)/eco/saturation/,rtl.patch model.patch tb.patch) \
	$(sort $(wildcard $(ROOT_DIR)/eco/grade/*.patch)) \
	$(STREAM_PATCHES)
GR_DESIGN := $(GR_DIR)/design.json
GR_NETLIST := $(GR_DIR)/synth/synth.v
GR_FLOW := $(GR_DIR)/flow
GR_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GR_DESIGN))
GR_CONFIG := signoff/windermere_1600.toml
GR_SDC := $(ROOT_DIR)/constraints/windermere_1600_func.sdc
GR_SHIFT_SDC := $(ROOT_DIR)/constraints/windermere_1600_shift.sdc
GR_PERIOD_NS := 0.625
GR_THREADS ?= 6
GR_LAYOUT_FLAGS := -no_init -no_splash -threads $(GR_THREADS) -exit

.PHONY: grade-source grade-synth

# Patched copy
# The design file of the copy names its sources from the project's root, as sign-off reads
# them, and gives clk the grade's period.
$(GR_DESIGN): $(GR_PATCHES) $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard $(ROOT_DIR)/model/*.sv $(ROOT_DIR)/tb/*.sv)
	rm -rf $(GR_SRC) && mkdir -p $(GR_SRC)
	cd $(ROOT_DIR) && cp -r rtl model tb design.json $(GR_SRC)/
	for patch in $(GR_PATCHES); do \
	    patch -d $(GR_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	    d["files"] = [p + "/" + f for f in d["files"]]; d["bench"]["files"] = [p + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = p + "/" + d["model"]; \
	    [c.update(period_ns=float(sys.argv[4]), target_ns=float(sys.argv[4])) for c in d["clocks"] if c["port"] == "clk"]; \
	    d["flow"]["sdc"] = ["constraints/windermere_1600_func.sdc"]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(GR_SRC)/design.json build/grade/src $@ $(GR_PERIOD_NS)
	grep -q "parameter int LANES = 2$$" $(GR_SRC)/rtl/windermere.sv

grade-source: $(GR_DESIGN)

# Synthesis with the two-lane block's script and settings, at the grade's constraints
$(GR_NETLIST): $(GR_DESIGN) $(SYNTH_SCRIPT) $(GR_SDC)
	mkdir -p $(dir $@)
	cd $(ROOT_DIR) && LANES=2 SYNTH_SDC=$(GR_SDC) $(SYNTH) $(SYNTH_SCRIPT) $(dir $@) $(GR_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $@)/synth.log

grade-synth: $(GR_NETLIST)

# Layout stages
# Each stage reads the database of the one before it. A stage script in flow/grade/ takes
# the place of the two-lane one of its name.
GR_STAGES := floorplan macros pins pdn taps scan_swap slices place scan_stitch cts route eco
gr_script = $(if $(wildcard $(FLOW)/grade/$(1).tcl),$(FLOW)/grade/$(1).tcl,$(FLOW)/$(1).tcl)
GR_STAGE_ENV = BUILD_DIR=$(GR_FLOW) NETLIST=$(GR_NETLIST) SDC_FILE=$(GR_SDC) SHIFT_SDC_FILE=$(GR_SHIFT_SDC) BANK_ENABLE_DELAY=0 \
	PORT_HOLD_MARGIN=20 HOLD_SETUP_MARGIN=15 ECO_REGISTER_SLVT_MARGIN=30

$(GR_FLOW)/floorplan.odb: $(GR_NETLIST) $(call gr_script,floorplan) $(FLOW)/setup.tcl $(GR_SDC) $(GR_SHIFT_SDC)
$(GR_FLOW)/macros.odb: $(GR_FLOW)/floorplan.odb $(call gr_script,macros) $(FLOW)/names.tcl
$(GR_FLOW)/pins.odb: $(GR_FLOW)/macros.odb $(call gr_script,pins) $(FLOW)/grade/pins.tsv
$(GR_FLOW)/pdn.odb: $(GR_FLOW)/pins.odb $(call gr_script,pdn)
$(GR_FLOW)/taps.odb: $(GR_FLOW)/pdn.odb $(call gr_script,taps)
$(GR_FLOW)/scan_swap.odb: $(GR_FLOW)/taps.odb $(call gr_script,scan_swap)
$(GR_FLOW)/slices.odb: $(GR_FLOW)/scan_swap.odb $(call gr_script,slices)
$(GR_FLOW)/place.odb: $(GR_FLOW)/slices.odb $(call gr_script,place)
$(GR_FLOW)/scan_stitch.odb: $(GR_FLOW)/place.odb $(call gr_script,scan_stitch)
$(GR_FLOW)/cts.odb: $(GR_FLOW)/scan_stitch.odb $(call gr_script,cts)
$(GR_FLOW)/route.odb: $(GR_FLOW)/cts.odb $(call gr_script,route) $(FLOW)/recover.tcl
$(GR_FLOW)/eco.odb: $(GR_FLOW)/route.odb $(call gr_script,eco) $(FLOW)/recover.tcl

$(GR_FLOW)/%.odb:
	mkdir -p $(GR_FLOW)
	cd $(ROOT_DIR) && $(GR_STAGE_ENV) /usr/bin/time -f "grade $*: %e s, %M kB" $(LAYOUT) $(GR_LAYOUT_FLAGS) -log $(GR_FLOW)/$*.log \
	    $(call gr_script,$*) > /dev/null 2> $(GR_FLOW)/$*.time || { tail -20 $(GR_FLOW)/$*.log; exit 1; }
	cat $(GR_FLOW)/$*.time

$(addprefix grade-,$(GR_STAGES)): grade-%: $(GR_FLOW)/%.odb
.PHONY: $(addprefix grade-,$(GR_STAGES))

# GDS: the routed DEF merged with the kit's cell layouts
# The own checks run the two-lane targets with BUILD_DIR set to this folder, where the
# two-lane rule already covers the file.
ifneq ($(abspath $(BUILD_DIR)),$(GR_FLOW))
$(GR_FLOW)/final.def: $(GR_FLOW)/eco.odb
$(GR_FLOW)/final.gds: $(GR_FLOW)/final.def $(FLOW)/gds.py
	cd $(ROOT_DIR) && $(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(GR_FLOW)/final.def -rd gds_file=$@ > $(GR_FLOW)/gds.log 2>&1 || { tail -20 $(GR_FLOW)/gds.log; exit 1; }
	grep "^gds:" $(GR_FLOW)/gds.log
endif

.PHONY: grade-route grade-gds
grade-route: $(GR_FLOW)/eco.odb
grade-gds: $(GR_FLOW)/final.gds

# Four-state run of the grade's RTL at its period
.PHONY: grade-four-state
grade-four-state: $(GR_DESIGN)
	mkdir -p $(GR_DIR)/four_state
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + d["files"] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(GR_DESIGN) $(CELL_MODELS) > $(GR_DIR)/four_state/files.f
	cd $(ROOT_DIR) && $(POPPY) sim -f $(GR_DIR)/four_state/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps \
	    +test=$(SIM_RUN) +period_ns=$(GR_PERIOD_NS) > $(GR_DIR)/four_state/$(SIM_RUN).log 2>&1 || { tail -20 $(GR_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	tail -1 $(GR_DIR)/four_state/$(SIM_RUN).log | grep -qx "BENCH PASS" || { tail -20 $(GR_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	@echo "grade four-state $(SIM_RUN): BENCH PASS"

# Equivalence of the routed netlist with the grade's RTL, and a netlist with its first XOR2
# changed that must be found (71 s). With the first XOR2 that feeds a register, one of the
# keystone tree's, the search gave no answer in 756 s.
GR_EQ = EQ_NETLIST=$(GR_FLOW)/final.v EQ_SOURCES="$(GR_FILES)" EQ_STAGES=$(GR_DIR)/synth/stages
.PHONY: grade-equivalence grade-equivalence-bad

grade-equivalence: $(GR_FLOW)/eco.odb
	$(MAKE) --no-print-directory -o $(GR_FLOW)/final.v equivalence $(GR_EQ) EQ_RUN=$(ROOT_DIR)/build/equivalence/grade

grade-equivalence-bad: $(GR_FLOW)/eco.odb
	$(MAKE) --no-print-directory -o $(GR_FLOW)/final.v equivalence-bad $(GR_EQ) EQ_BROKEN=$(ROOT_DIR)/build/equivalence/grade_broken
