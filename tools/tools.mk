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
IMAGE ?= openroad
IMAGE_FLAGS ?= -no_init -no_splash -threads $(THREADS) -exit

# Sources: the design's file list, or DESIGN_FILES given on the command line
DESIGN_JSON := $(ROOT_DIR)/design.json
DESIGN_FILES ?= $(shell test -f $(DESIGN_JSON) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
NETLIST ?= $(BUILD_DIR)/synth/synth.v
export NETLIST

STAGES := floorplan macros pins pdn taps scan_swap slices place
FLOW := $(ROOT_DIR)/flow

.PHONY: synth layout image checks $(STAGES)

$(NETLIST): $(SYNTH_SCRIPT) $(ROOT_DIR)/constraints/windermere_func.sdc $(DESIGN_FILES)
	@test -n "$(DESIGN_FILES)" || { echo "no design files: write design.json or give DESIGN_FILES"; exit 1; }
	mkdir -p $(dir $@)
	cd $(ROOT_DIR) && $(SYNTH) $(SYNTH_SCRIPT) $(dir $@) $(DESIGN_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $@)/synth.log

synth: $(NETLIST)

# Each stage reads the database of the one before it and writes its own.
$(BUILD_DIR)/floorplan.odb: $(NETLIST) $(FLOW)/floorplan.tcl $(FLOW)/setup.tcl
$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/floorplan.odb $(FLOW)/macros.tcl $(FLOW)/names.tcl
$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/macros.odb $(FLOW)/pins.tcl
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pins.odb $(FLOW)/pdn.tcl
$(BUILD_DIR)/taps.odb: $(BUILD_DIR)/pdn.odb $(FLOW)/taps.tcl
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/taps.odb $(FLOW)/scan_swap.tcl
$(BUILD_DIR)/slices.odb: $(BUILD_DIR)/scan_swap.odb $(FLOW)/slices.tcl
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/slices.odb $(FLOW)/place.tcl

$(BUILD_DIR)/%.odb:
	mkdir -p $(BUILD_DIR)
	cd $(ROOT_DIR) && /usr/bin/time -f "$*: %e s, %M kB" $(LAYOUT) $(LAYOUT_FLAGS) -log $(BUILD_DIR)/$*.log $(FLOW)/$*.tcl > /dev/null 2> $(BUILD_DIR)/$*.time || { tail -20 $(BUILD_DIR)/$*.log; exit 1; }
	cat $(BUILD_DIR)/$*.time

$(STAGES): %: $(BUILD_DIR)/%.odb

layout: $(BUILD_DIR)/place.odb

# Picture of the placed block
image: $(BUILD_DIR)/place.png
$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb $(FLOW)/image.tcl
	cd $(ROOT_DIR) && QT_QPA_PLATFORM=offscreen $(IMAGE) $(IMAGE_FLAGS) -log $(BUILD_DIR)/image.log $(FLOW)/image.tcl

# Floorplan, scan and slice checks on the placed block
checks: $(BUILD_DIR)/place.odb
	cd $(ROOT_DIR) && $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/check_floorplan.tcl
	cd $(ROOT_DIR) && $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/slices_check.tcl
