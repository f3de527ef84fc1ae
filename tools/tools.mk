# Tool commands of the Windermere-RVP flow, for inclusion in the top Makefile

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(ROOT_DIR)/build/flow
export BUILD_DIR

THREADS ?= 6
SYNTH ?= gatesyn
SYNTH_SCRIPT := $(ROOT_DIR)/tools/synth.tcl
LAYOUT ?= laypnr
LAYOUT_FLAGS ?= -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOK ?= $(ROOT_DIR)/tools/layout_hook.tcl
export LAYOUT_HOOK
PORT_REPAIR_HOOK ?= $(ROOT_DIR)/tools/port_repair_hook.tcl
export PORT_REPAIR_HOOK
IMAGE ?= openroad
IMAGE_FLAGS ?= -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT ?= klayout

# Sources: the design's file list, or DESIGN_FILES given on the command line
DESIGN_JSON := $(ROOT_DIR)/design.json
DESIGN_FILES ?= $(shell test -f $(DESIGN_JSON) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
NETLIST ?= $(BUILD_DIR)/synth/synth.v
export NETLIST

STAGES := floorplan macros pins pdn taps scan_swap slices place scan_stitch cts route eco
FLOW := $(ROOT_DIR)/flow

.PHONY: synth layout route gds image checks check-scan-bad $(STAGES)

$(NETLIST): $(SYNTH_SCRIPT) $(ROOT_DIR)/constraints/windermere_func.sdc $(DESIGN_FILES)
	@test -n "$(DESIGN_FILES)" || { echo "no design files: write design.json or give DESIGN_FILES"; exit 1; }
	mkdir -p $(dir $@)
	cd $(ROOT_DIR) && LANES=2 $(SYNTH) $(SYNTH_SCRIPT) $(dir $@) $(DESIGN_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $@)/synth.log

synth: $(NETLIST)

# Synthesis at one lane, in a folder of its own. The layout is built at two lanes only,
# so the main netlist is always synthesized at LANES = 2.
SYNTH_LANES1_DIR ?= $(ROOT_DIR)/build/lanes1
SYNTH_LANES1_NETLIST := $(SYNTH_LANES1_DIR)/synth/synth.v

.PHONY: synth-lanes1
synth-lanes1: $(SYNTH_LANES1_NETLIST)

$(SYNTH_LANES1_NETLIST): $(SYNTH_SCRIPT) $(ROOT_DIR)/constraints/windermere_func.sdc $(DESIGN_FILES)
	@test -n "$(DESIGN_FILES)" || { echo "no design files: write design.json or give DESIGN_FILES"; exit 1; }
	mkdir -p $(dir $@)
	cd $(ROOT_DIR) && LANES=1 $(SYNTH) $(SYNTH_SCRIPT) $(dir $@) $(DESIGN_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $@)/synth.log

# Each stage reads the database of the one before it and writes its own.
$(BUILD_DIR)/floorplan.odb: $(NETLIST) $(FLOW)/floorplan.tcl $(FLOW)/setup.tcl
$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/floorplan.odb $(FLOW)/macros.tcl $(FLOW)/names.tcl
$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/macros.odb $(FLOW)/pins.tcl
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pins.odb $(FLOW)/pdn.tcl
$(BUILD_DIR)/taps.odb: $(BUILD_DIR)/pdn.odb $(FLOW)/taps.tcl
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/taps.odb $(FLOW)/scan_swap.tcl
$(BUILD_DIR)/slices.odb: $(BUILD_DIR)/scan_swap.odb $(FLOW)/slices.tcl
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/slices.odb $(FLOW)/place.tcl
$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/place.odb $(FLOW)/scan_stitch.tcl
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/scan_stitch.odb $(FLOW)/cts.tcl
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb $(FLOW)/route.tcl
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(FLOW)/eco.tcl

$(BUILD_DIR)/%.odb:
	mkdir -p $(BUILD_DIR)
	cd $(ROOT_DIR) && /usr/bin/time -f "$*: %e s, %M kB" $(LAYOUT) $(LAYOUT_FLAGS) -log $(BUILD_DIR)/$*.log $(FLOW)/$*.tcl > /dev/null 2> $(BUILD_DIR)/$*.time || { tail -20 $(BUILD_DIR)/$*.log; exit 1; }
	cat $(BUILD_DIR)/$*.time

$(STAGES): %: $(BUILD_DIR)/%.odb

layout: $(BUILD_DIR)/place.odb

# The routed database, and build/flow/final.def after the post-route repair
route: $(BUILD_DIR)/eco.odb
$(BUILD_DIR)/final.def: $(BUILD_DIR)/eco.odb

# GDS: the routed DEF merged with the kit's cell layouts
gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(FLOW)/gds.py
	cd $(ROOT_DIR) && $(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	grep "^gds:" $(BUILD_DIR)/gds.log

# Picture of the routed block, 800 pixels high
image: $(BUILD_DIR)/final.png
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def $(FLOW)/image.tcl $(FLOW)/image_scale.py
	cd $(ROOT_DIR) && QT_QPA_PLATFORM=offscreen $(IMAGE) $(IMAGE_FLAGS) -log $(BUILD_DIR)/image.log $(FLOW)/image.tcl
	cd $(ROOT_DIR) && $(KLAYOUT) -zz -r $(FLOW)/image_scale.py -rd source=$(BUILD_DIR)/final_full.png -rd target=$@

# Floorplan, scan and slice checks, by default on the stitched block (CHECK_STAGE=eco
# checks the final one)
CHECK_STAGE ?= scan_stitch
checks: $(BUILD_DIR)/$(CHECK_STAGE).odb
	cd $(ROOT_DIR) && CHECK_INPUT=$< $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/check_floorplan.tcl
	cd $(ROOT_DIR) && CHECK_INPUT=$< $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/slices_check.tcl

# The scan check must reject a clk flop and an hclk flop that trade chains
check-scan-bad: $(BUILD_DIR)/scan_stitch.odb
	cd $(ROOT_DIR) && $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/scan_break.tcl > $(BUILD_DIR)/bad_scan.log 2>&1
	if cd $(ROOT_DIR) && CHECK_INPUT=$(BUILD_DIR)/bad_scan.def $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/check_floorplan.tcl >> $(BUILD_DIR)/bad_scan.log 2>&1; then echo "scan check passed a bad input"; exit 1; fi
	grep -q "FAIL chain 0: .* is clocked by 'hclk'" $(BUILD_DIR)/bad_scan.log
	grep -c "^FAIL" $(BUILD_DIR)/bad_scan.log

# Hand-off views: GDS, abstract LEF, Liberty at SS and FF (one session a corner), the
# post-route netlist, SPEF and the constraints
VIEWS_DIR := $(ROOT_DIR)/build/views
VIEWS_SDC ?= $(ROOT_DIR)/constraints/windermere_func.sdc $(ROOT_DIR)/constraints/windermere_shift.sdc
.PHONY: views
views: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/final.gds $(FLOW)/views.tcl
	mkdir -p $(VIEWS_DIR)
	for corner in SS FF; do \
	    cd $(ROOT_DIR) && VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) $(LAYOUT_FLAGS) -log $(VIEWS_DIR)/views_$$corner.log $(FLOW)/views.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v $(VIEWS_DIR)/
	cp $(BUILD_DIR)/eco.spef $(VIEWS_DIR)/windermere.spef
	cp $(VIEWS_SDC) $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)
