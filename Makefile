# Windermere-RVP build
# The tool commands live in tools/tools.mk; this file names the steps.

include tools/tools.mk

# The stream-port fixes, which every delivered configuration takes last
STREAM_PATCHES := $(addprefix $(ROOT_DIR)/eco/stream_ports/,rtl.patch tb.patch)

include tools/equivalence.mk
include tools/simulation.mk
include tools/scan_shift.mk
include tools/power.mk
include tools/functional_eco.mk
include tools/one_lane.mk
include tools/grade.mk
include tools/two_lane.mk

CONFIG := signoff/windermere.toml
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci model-check bench mutants coverage early check-floorplan-bad check-outline-bad flow-results flow-results-bad vt-share vt-share-bad signoff clean

all: layout checks early

# Model self-check
model-check:
	mkdir -p build/model
	verilator --binary --timing -Wno-fatal -j 2 --Mdir build/model/obj --top-module model_check -f tests/cases/model_check.f -o model_check > build/model/build.log
	build/model/obj/model_check

# Sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_CORES)

# Line and branch coverage of the bench, from RTL freeze on
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(SIGNOFF_CORES)

# Constraints and taps on the placed block
early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/place.def --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

# The floorplan check must reject a stream pin moved to the south edge
check-floorplan-bad: $(BUILD_DIR)/place.def
	python3 tests/move_pin.py $< $(BUILD_DIR)/bad_pin.def 'ks_in_tdata[5]'
	if CHECK_INPUT=$(BUILD_DIR)/bad_pin.def $(LAYOUT) $(LAYOUT_FLAGS) flow/check_floorplan.tcl > $(BUILD_DIR)/bad_pin.log 2>&1; then echo "floorplan check passed a bad input"; exit 1; fi
	grep "FAIL" $(BUILD_DIR)/bad_pin.log
	grep -q "FAIL ks_in_tdata.5. is on the" $(BUILD_DIR)/bad_pin.log

# The floorplan check must reject an outline one row taller than the frozen one
check-outline-bad: $(BUILD_DIR)/place.def
	python3 tests/taller_outline.py $< $(BUILD_DIR)/bad_outline.def
	if CHECK_INPUT=$(BUILD_DIR)/bad_outline.def $(LAYOUT) $(LAYOUT_FLAGS) flow/check_floorplan.tcl > $(BUILD_DIR)/bad_outline.log 2>&1; then echo "floorplan check passed a taller outline"; exit 1; fi
	grep "FAIL" $(BUILD_DIR)/bad_outline.log
	grep -q "FAIL die is (0.0 0.0 164.646 245.16), frozen at" $(BUILD_DIR)/bad_outline.log

# Router violations and negative slack of the routed block fail unless pending
flow-results: $(BUILD_DIR)/eco.odb
	python3 tests/flow_results.py $(BUILD_DIR)/eco.log $(BUILD_DIR)/route.drc.rpt signoff/pending

# That check must reject a log with a setup miss
flow-results-bad:
	if python3 tests/flow_results.py tests/cases/flow_results_negative.log /dev/null /dev/null; then echo "flow results passed a setup miss"; exit 1; fi

# SLVT share of the routed block, and a hand-written case over the limit
vt-share: $(BUILD_DIR)/final.def
	python3 tests/vt_share.py $<

vt-share-bad:
	if python3 tests/vt_share.py tests/cases/vt_share_over.def; then echo "SLVT check passed a block over the limit"; exit 1; fi

# Whole sign-off of the routed block, with the project's own checks
# SIGNOFF_FLAGS passes --record or --release to the whole run.
SIGNOFF_FLAGS ?=
# Release 1.1's layout and release 1.2's ECO on it are built first, since the two-lane block
# and the grade keep release 1.2's outline, ports and pins. Then the two-lane block, the
# one-lane derivative and the 1.6 GHz grade are each judged in a whole run of their own, one
# after the other. Releases 1.1 and 1.2 are judged at their own commits (README, Releases).
signoff: saturation-gds
	$(MAKE) --no-print-directory two-lane-signoff
	$(MAKE) --no-print-directory one-lane-signoff
	$(MAKE) --no-print-directory grade-signoff

# Release 1.2: the saturation ECO
# Its sign-off configuration and the project's own checks of the ECO's database. The
# released checks run on the ECO's files through the linked folder (tools/functional_eco.mk).
ECO_CONFIG := signoff/windermere_eco.toml
ECO_REPORT := $(SIGNOFF_OUT)/windermere_eco/report.json
.PHONY: saturation-bench saturation-mutants saturation-coverage saturation-checks saturation-scan-shift saturation-idle-ratio saturation-views saturation-views-check saturation-lef saturation-lef-bad saturation-own-checks

saturation-bench: saturation-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/saturation_bench -j $(SIGNOFF_CORES)

saturation-mutants: saturation-source
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out $(SIGNOFF_OUT)/saturation_mutants -j $(SIGNOFF_CORES)

saturation-coverage: saturation-source
	$(SIGNOFF) run $(ECO_CONFIG) --only coverage --out $(SIGNOFF_OUT)/saturation_coverage -j $(SIGNOFF_CORES)

saturation-checks: saturation-view
	$(ECO_MAKE) checks CHECK_STAGE=eco
	$(ECO_MAKE) vt-share flow-results

saturation-scan-shift: saturation-view
	$(ECO_MAKE) scan-shift SCAN_DIR=$(ECO_DIR)/scan_shift

saturation-idle-ratio: saturation-view
	$(ECO_MAKE) idle-ratio POWER_DIR=$(ECO_DIR)/idle_ratio

saturation-views: saturation-view
	$(ECO_MAKE) views VIEWS_DIR=$(ECO_DIR)/views

saturation-views-check:
	$(ECO_MAKE) views-check VIEWS_DIR=$(ECO_DIR)/views SIGNOFF_REPORT=$(ECO_REPORT) VIEWS_WORK=$(ECO_DIR)/views_check

# Picture of release 1.2's routed block (the two-lane block that is signed off)
.PHONY: saturation-image one-lane-image
saturation-image: saturation-view
	$(ECO_MAKE) image
	cp $(ECO_VIEW)/final.png $(ECO_DIR)/layout.png

# Integration keeps release 1.1's floorplan: the ECO's abstract must have its outline and pins
saturation-lef: saturation-views views
	python3 tests/lef_frame.py $(VIEWS_DIR)/windermere.lef $(ECO_DIR)/views/windermere.lef

saturation-lef-bad: saturation-views
	python3 tests/cases/lef_pin_south.py $(ECO_DIR)/views/windermere.lef $(ECO_DIR)/bad_pin.lef 'ks_in_tdata[5]'
	if python3 tests/lef_frame.py $(ECO_DIR)/views/windermere.lef $(ECO_DIR)/bad_pin.lef > $(ECO_DIR)/bad_pin.log 2>&1; then echo "the frame check passed a moved pin"; exit 1; fi
	grep "FAIL" $(ECO_DIR)/bad_pin.log

saturation-own-checks: saturation-checks saturation-four-state saturation-bench-lanes1 saturation-logic-mutants saturation-scan-shift saturation-idle-ratio saturation-views saturation-lef

# The test command of the README and of CI. Release 1.1's and 1.2's steps, the two-lane
# block's, the one-lane derivative's and the grade's run side by side, each list in order, at
# pinned thread counts. Every step runs, except that a failed synthesis,
# placement or routing stops the rest of its list.
CI_STEPS := model-check bench mutants coverage four-state four-state-bad bench-lanes1 bench-lanes1-bad synth layout checks check-floorplan-bad check-outline-bad early route flow-results flow-results-bad vt-share vt-share-bad scan-shift scan-shift-bad idle-ratio idle-ratio-bad views views-check-bad slices-check-bad equivalence equivalence-bad \
	saturation-bench saturation-bench-bad saturation-mutants saturation-coverage saturation-logic-mutants saturation-bench-lanes1 saturation-stage saturation-stage-bad saturation-equivalence saturation-equivalence-bad
CI_ONE_LANE_STEPS := one-lane-bench one-lane-bench-bad one-lane-mutants one-lane-coverage one-lane-synth one-lane-place one-lane-checks-placed \
	one-lane-check-floorplan-bad one-lane-check-outline-bad one-lane-check-scan-bad one-lane-early one-lane-route one-lane-flow-results \
	one-lane-flow-results-bad one-lane-pins-table one-lane-pins-table-bad one-lane-equivalence one-lane-equivalence-bad
CI_GRADE_STEPS := grade-bench grade-mutants grade-coverage grade-synth grade-place grade-checks-placed \
	grade-check-floorplan-bad grade-check-outline-bad grade-check-scan-bad grade-pins-bad grade-early grade-route grade-flow-results \
	grade-flow-results-bad grade-equivalence grade-equivalence-bad
CI_COPY_STEPS := stream-bench-bad two-lane-bench two-lane-mutants two-lane-coverage two-lane-four-state two-lane-synth two-lane-place \
	two-lane-checks-placed two-lane-early two-lane-route two-lane-flow-results two-lane-equivalence
CI_STOPS := synth layout route one-lane-synth one-lane-place one-lane-route grade-synth grade-place grade-route \
	two-lane-synth two-lane-place two-lane-route
CI_PINNED := THREADS=6 OL_THREADS=6 GR_THREADS=6 TL_THREADS=6 SIGNOFF_CORES=4
.PHONY: ci-two-lane ci-one-lane ci-grade ci-copy

# Steps $(1) in order; the last line of build/ci/$(2).result counts them
define ci_list
	@mkdir -p build/ci; passed=0; failed=0; failures=""; \
	for step in $(1); do \
	    echo "ci: make $$step"; \
	    if $(MAKE) --no-print-directory -j 1 $(CI_PINNED) $$step; then passed=$$((passed + 1)); \
	    else echo "ci: step $$step failed"; failed=$$((failed + 1)); failures="$$failures $$step"; \
	        case " $(CI_STOPS) " in *" $$step "*) break ;; esac; fi; \
	done; \
	echo "$$passed $$failed$$failures" > build/ci/$(2).result; \
	echo "ci $(2): $$passed passed, $$failed failed$${failures:+:$$failures}"
endef

ci-two-lane:
	$(call ci_list,$(CI_STEPS),two_lane)

ci-one-lane:
	$(call ci_list,$(CI_ONE_LANE_STEPS),one_lane)

ci-grade:
	$(call ci_list,$(CI_GRADE_STEPS),grade)

ci-copy:
	$(call ci_list,$(CI_COPY_STEPS),copy)

ci:
	rm -rf build/ci
	-$(MAKE) --no-print-directory -j 4 --output-sync=target ci-two-lane ci-one-lane ci-grade ci-copy
	@cat build/ci/two_lane.result build/ci/one_lane.result build/ci/grade.result build/ci/copy.result > /dev/null || { echo "ci: a step list did not finish"; exit 1; }
	@read passed failed failures < build/ci/two_lane.result; read passed1 failed1 failures1 < build/ci/one_lane.result; \
	read passed2 failed2 failures2 < build/ci/grade.result; read passed3 failed3 failures3 < build/ci/copy.result; \
	echo "$$((passed + passed1 + passed2 + passed3)) passed, $$((failed + failed1 + failed2 + failed3)) failed$${failures:+: $$failures}$${failures1:+ $$failures1}$${failures2:+ $$failures2}$${failures3:+ $$failures3}"; \
	test $$((failed + failed1 + failed2 + failed3)) -eq 0

# Hand-off views read back once as the integrator reads them (VIEWS_DIR, against the
# layout in BUILD_DIR and its sign-off report), and a LEF with a stream pin moved to the
# south edge that the check must reject
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/windermere/report.json
VIEWS_WORK ?= build/views_check

.PHONY: views-check views-check-bad slices-check slices-check-bad

views-check:
	mkdir -p $(VIEWS_WORK)
	VIEWS_TIMER="$(LAYOUT) $(LAYOUT_FLAGS)" python3 tests/views_check.py $(VIEWS_DIR) $(BUILD_DIR) $(SIGNOFF_REPORT) --work $(VIEWS_WORK)

views-check-bad:
	mkdir -p $(VIEWS_WORK)
	python3 tests/cases/lef_pin_south.py $(VIEWS_DIR)/windermere.lef $(VIEWS_WORK)/bad_pin.lef 'ks_in_tdata[5]'
	if python3 tests/views_check.py $(VIEWS_DIR) $(BUILD_DIR) $(SIGNOFF_REPORT) --work $(VIEWS_WORK) --only lef --lef $(VIEWS_WORK)/bad_pin.lef > $(VIEWS_WORK)/bad_pin.log 2>&1; then echo "view check passed a bad LEF"; exit 1; fi
	grep "FAIL" $(VIEWS_WORK)/bad_pin.log
	grep -q "FAIL lef: ks_in_tdata.5. is on the south edge, expected west" $(VIEWS_WORK)/bad_pin.log

# Slice check of any routed database (CHECK_INPUT, .odb or .def) against the slice record
CHECK_INPUT ?= $(BUILD_DIR)/final.def
SLICES_RECORD ?= $(BUILD_DIR)/slices.tsv
SLICE_MOVED := u_keystone.u_crossbar.tap_q[0][0][5]$$_DFF_P_

slices-check:
	CHECK_INPUT=$(CHECK_INPUT) SLICES_RECORD=$(SLICES_RECORD) $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/slices_check.tcl

# The slice check must reject a tap operand register moved two sites east
slices-check-bad:
	mkdir -p $(VIEWS_WORK)
	python3 tests/cases/slice_register_moved.py $(BUILD_DIR)/final.def $(VIEWS_WORK)/slice_moved.def '$(SLICE_MOVED)' 2
	if CHECK_INPUT=$(VIEWS_WORK)/slice_moved.def SLICES_RECORD=$(SLICES_RECORD) $(LAYOUT) $(LAYOUT_FLAGS) $(FLOW)/slices_check.tcl > $(VIEWS_WORK)/slice_moved.log 2>&1; then echo "slice check passed a moved register"; exit 1; fi
	grep "^FAIL" $(VIEWS_WORK)/slice_moved.log
	grep -qF 'FAIL $(SLICE_MOVED) is at (' $(VIEWS_WORK)/slice_moved.log

# Where the routed block's cells, area, leakage (TT and SS) and full-load power come
# from, by flavour and by step, and the setup endpoints near zero (flow/cost.tcl)
COST_DIR := $(BUILD_DIR)/cost
COST_STAGES := floorplan scan_swap place scan_stitch cts route eco
.PHONY: cost
cost: $(COST_DIR)/cost.rpt

$(COST_DIR)/%.cells.tsv: $(BUILD_DIR)/%.odb $(FLOW)/stage_cells.tcl
	mkdir -p $(COST_DIR)
	cd $(ROOT_DIR) && COST_STAGE=$* $(LAYOUT) $(LAYOUT_FLAGS) -log $(COST_DIR)/$*.cells.log $(FLOW)/stage_cells.tcl > /dev/null || { tail -20 $(COST_DIR)/$*.cells.log; exit 1; }

$(COST_DIR)/cost.rpt: $(foreach stage,$(COST_STAGES),$(COST_DIR)/$(stage).cells.tsv) $(POWER_DIR)/load.rpt $(FLOW)/cost.tcl
	cd $(ROOT_DIR) && COST_ACTIVITY=$(POWER_DIR)/load.pins.saif COST_REPORT=$@ $(LAYOUT) $(LAYOUT_FLAGS) -log $(COST_DIR)/cost.log $(FLOW)/cost.tcl > /dev/null || { tail -20 $(COST_DIR)/cost.log; exit 1; }
	cat $@

clean:
	rm -rf build/flow build/signoff build/model

# One-lane derivative (tools/one_lane.mk builds its copy and layout)
OL_SIGNOFF := $(SIGNOFF_OUT)/windermere_one_lane
.PHONY: one-lane-bench one-lane-mutants one-lane-coverage

one-lane-bench: one-lane-source
	$(SIGNOFF) run $(OL_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/one_lane_bench -j $(SIGNOFF_CORES)

one-lane-mutants: one-lane-source
	$(SIGNOFF) run $(OL_CONFIG) --only mutants --out $(SIGNOFF_OUT)/one_lane_mutants -j $(SIGNOFF_CORES)

one-lane-coverage: one-lane-source
	$(SIGNOFF) run $(OL_CONFIG) --only coverage --out $(SIGNOFF_OUT)/one_lane_coverage -j $(SIGNOFF_CORES)

# The derivative's own checks run the two-lane targets on its files. Its built layout files
# count as old there, so that those targets never remake them with the two-lane scripts.
OL_FROZEN := FROZEN_DIE="0 0 151.362 224.91" FROZEN_CORE="2.16 2.16 149.202 222.75" MACRO_COUNT=18
OL_BUILT := floorplan macros pins pdn taps scan_swap slices place scan_stitch cts route eco
OL_KEEP := $(foreach stage,$(OL_BUILT),-o $(OL_FLOW)/$(stage).odb) -o $(OL_NETLIST) \
	$(foreach file,final.def final.v final.gds eco.spef place.def,-o $(OL_FLOW)/$(file))
OL_MAKE = $(MAKE) --no-print-directory $(OL_KEEP) BUILD_DIR=$(OL_FLOW) NETLIST=$(OL_NETLIST) \
	DESIGN_JSON=$(OL_DESIGN) DESIGN_FILES="$(OL_FILES)" $(OL_FROZEN)
OL_VIEWS := $(OL_DIR)/views
.PHONY: one-lane-checks one-lane-checks-placed one-lane-vt-share one-lane-flow-results one-lane-scan-shift \
	one-lane-idle-ratio one-lane-views one-lane-views-check one-lane-early one-lane-own-checks one-lane-signoff

one-lane-checks-placed: one-lane-scan_stitch one-lane-source
	$(OL_MAKE) checks

one-lane-checks: one-lane-gds
	$(OL_MAKE) checks CHECK_STAGE=eco

one-lane-vt-share: one-lane-gds
	$(OL_MAKE) vt-share

one-lane-flow-results: one-lane-gds
	$(OL_MAKE) flow-results

one-lane-scan-shift: one-lane-gds
	$(OL_MAKE) scan-shift SCAN_DIR=$(OL_DIR)/scan_shift

one-lane-idle-ratio: one-lane-gds
	$(OL_MAKE) idle-ratio POWER_DIR=$(OL_DIR)/idle_ratio

# Picture of the derivative's routed block
one-lane-image: one-lane-gds
	$(OL_MAKE) image

one-lane-views: one-lane-gds
	$(OL_MAKE) views VIEWS_DIR=$(OL_VIEWS)

one-lane-views-check:
	mkdir -p $(OL_DIR)/views_check
	VIEWS_TIMER="$(LAYOUT) $(LAYOUT_FLAGS)" python3 tests/views_check.py $(OL_VIEWS) $(OL_FLOW) $(OL_SIGNOFF)/report.json \
	    --work $(OL_DIR)/views_check --die 151.362 224.91

# Constraints and taps on the placed derivative
one-lane-early: one-lane-place one-lane-source
	$(SIGNOFF) run $(OL_CONFIG) --early $(OL_FLOW)/place.def --out $(SIGNOFF_OUT)/one_lane_early -j $(SIGNOFF_CORES)

one-lane-own-checks: one-lane-pins-table one-lane-checks-placed one-lane-checks one-lane-vt-share one-lane-flow-results one-lane-four-state one-lane-scan-shift one-lane-idle-ratio one-lane-views

# Whole sign-off of the derivative with its own checks on the same database
one-lane-signoff: one-lane-own-checks
	$(SIGNOFF) run $(OL_CONFIG) --out $(OL_SIGNOFF) -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory one-lane-views-check

# The derivative's floorplan and scan checks must reject a stream pin moved south, an
# outline one row taller than its frozen one, and two flops that trade chains
.PHONY: one-lane-check-floorplan-bad one-lane-check-outline-bad one-lane-check-scan-bad
OL_CHECK = BUILD_DIR=$(OL_FLOW) $(OL_FROZEN) $(LAYOUT) $(LAYOUT_FLAGS)

one-lane-check-floorplan-bad: one-lane-place
	python3 tests/move_pin.py $(OL_FLOW)/place.def $(OL_FLOW)/bad_pin.def 'ks_in_tdata[5]'
	if CHECK_INPUT=$(OL_FLOW)/bad_pin.def $(OL_CHECK) flow/check_floorplan.tcl > $(OL_FLOW)/bad_pin.log 2>&1; then echo "floorplan check passed a bad input"; exit 1; fi
	grep "FAIL" $(OL_FLOW)/bad_pin.log
	grep -q "FAIL ks_in_tdata.5. is on the" $(OL_FLOW)/bad_pin.log

one-lane-check-outline-bad: one-lane-place
	python3 tests/taller_outline.py $(OL_FLOW)/place.def $(OL_FLOW)/bad_outline.def
	if CHECK_INPUT=$(OL_FLOW)/bad_outline.def $(OL_CHECK) flow/check_floorplan.tcl > $(OL_FLOW)/bad_outline.log 2>&1; then echo "floorplan check passed a taller outline"; exit 1; fi
	grep "FAIL" $(OL_FLOW)/bad_outline.log
	grep -q "FAIL die is (0.0 0.0 151.362 225.18), frozen at" $(OL_FLOW)/bad_outline.log

one-lane-check-scan-bad: one-lane-scan_stitch
	$(OL_CHECK) flow/scan_break.tcl > $(OL_FLOW)/bad_scan.log 2>&1
	if CHECK_INPUT=$(OL_FLOW)/bad_scan.def $(OL_CHECK) flow/check_floorplan.tcl >> $(OL_FLOW)/bad_scan.log 2>&1; then echo "scan check passed a bad input"; exit 1; fi
	grep -q "FAIL chain 0: .* is clocked by 'hclk'" $(OL_FLOW)/bad_scan.log
	grep -c "^FAIL" $(OL_FLOW)/bad_scan.log

# The derivative's pins are release 1.3's: the routed block's pins must give the rows of
# the table that its pin stage read, and a block with one pin moved south must not.
.PHONY: one-lane-pins-table one-lane-pins-table-bad
define pin_rows
	python3 flow/grade/pin_table.py $(1) $(2).tsv
	tail -n +2 $(2).tsv > $(2).rows
	tail -n +2 flow/one_lane/pins.tsv > $(OL_DIR)/release_pins.rows
endef

one-lane-pins-table: one-lane-gds
	$(call pin_rows,$(OL_FLOW)/final.def,$(OL_DIR)/pins)
	cmp $(OL_DIR)/pins.rows $(OL_DIR)/release_pins.rows

one-lane-pins-table-bad: one-lane-gds
	python3 tests/move_pin.py $(OL_FLOW)/final.def $(OL_DIR)/bad_pin.def 'ks_in_tdata[5]'
	$(call pin_rows,$(OL_DIR)/bad_pin.def,$(OL_DIR)/bad_pins)
	if cmp $(OL_DIR)/bad_pins.rows $(OL_DIR)/release_pins.rows; then echo "pin table check passed a moved pin"; exit 1; fi

# The derivative's flow results must fail on its own log with a setup miss written in
.PHONY: one-lane-flow-results-bad
one-lane-flow-results-bad: one-lane-route
	sed 's/^worst slack max .*/worst slack max -4.2/' $(OL_FLOW)/eco.log > $(OL_FLOW)/bad_results.log
	grep -q "^worst slack max -4.2$$" $(OL_FLOW)/bad_results.log
	if python3 tests/flow_results.py $(OL_FLOW)/bad_results.log $(OL_FLOW)/route.drc.rpt signoff/pending > $(OL_FLOW)/bad_results.out; then echo "flow results passed a setup miss"; exit 1; fi
	grep "^FAIL flow_setup" $(OL_FLOW)/bad_results.out

# Speed grade at 1.6 GHz (tools/grade.mk builds its copy and layout)
GR_SIGNOFF := $(SIGNOFF_OUT)/windermere_1600
.PHONY: grade-bench grade-mutants grade-coverage

grade-bench: grade-source
	$(SIGNOFF) run $(GR_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/grade_bench -j $(SIGNOFF_CORES)

grade-mutants: grade-source
	$(SIGNOFF) run $(GR_CONFIG) --only mutants --out $(SIGNOFF_OUT)/grade_mutants -j $(SIGNOFF_CORES)

grade-coverage: grade-source
	$(SIGNOFF) run $(GR_CONFIG) --only coverage --out $(SIGNOFF_OUT)/grade_coverage -j $(SIGNOFF_CORES)

# The grade's own checks run the two-lane targets on its files, at its period and with its
# constraints. Its built layout files count as old there, so that those targets never remake
# them with the two-lane settings.
GR_BUILT := floorplan macros pins pdn taps scan_swap slices place scan_stitch cts route eco
GR_KEEP := $(foreach stage,$(GR_BUILT),-o $(GR_FLOW)/$(stage).odb) -o $(GR_NETLIST) \
	$(foreach file,final.def final.v final.gds eco.spef place.def,-o $(GR_FLOW)/$(file))
GR_MAKE = $(MAKE) --no-print-directory $(GR_KEEP) BUILD_DIR=$(GR_FLOW) NETLIST=$(GR_NETLIST) \
	DESIGN_JSON=$(GR_DESIGN) DESIGN_FILES="$(GR_FILES)" SDC_FILE=$(GR_SDC) SHIFT_SDC_FILE=$(GR_SHIFT_SDC) \
	POWER_PERIOD_NS=$(GR_PERIOD_NS) POWER_SDC=$(GR_SDC) VIEWS_SDC="$(GR_SDC) $(GR_SHIFT_SDC)"
GR_VIEWS := $(GR_DIR)/views
.PHONY: grade-checks grade-checks-placed grade-vt-share grade-flow-results grade-scan-shift \
	grade-idle-ratio grade-views grade-views-check grade-early grade-own-checks grade-signoff grade-image

grade-checks-placed: grade-scan_stitch grade-source
	$(GR_MAKE) checks

grade-checks: grade-gds
	$(GR_MAKE) checks CHECK_STAGE=eco

grade-vt-share: grade-gds
	$(GR_MAKE) vt-share

grade-flow-results: grade-gds
	$(GR_MAKE) flow-results

grade-scan-shift: grade-gds
	$(GR_MAKE) scan-shift SCAN_DIR=$(GR_DIR)/scan_shift

grade-idle-ratio: grade-gds
	$(GR_MAKE) idle-ratio POWER_DIR=$(GR_DIR)/idle_ratio

# Picture of the grade's routed block
grade-image: grade-gds
	$(GR_MAKE) image

grade-views: grade-gds
	$(GR_MAKE) views VIEWS_DIR=$(GR_VIEWS)

grade-views-check:
	mkdir -p $(GR_DIR)/views_check
	VIEWS_TIMER="$(LAYOUT) $(LAYOUT_FLAGS)" python3 tests/views_check.py $(GR_VIEWS) $(GR_FLOW) $(GR_SIGNOFF)/report.json \
	    --work $(GR_DIR)/views_check --period 625

# Constraints and taps on the placed grade
grade-early: grade-place grade-source
	$(SIGNOFF) run $(GR_CONFIG) --early $(GR_FLOW)/place.def --out $(SIGNOFF_OUT)/grade_early -j $(SIGNOFF_CORES)

grade-own-checks: grade-pins-table grade-checks-placed grade-checks grade-vt-share grade-flow-results grade-four-state grade-scan-shift grade-idle-ratio grade-views

# Whole sign-off of the grade with its own checks on the same database
grade-signoff: grade-own-checks
	$(SIGNOFF) run $(GR_CONFIG) --out $(GR_SIGNOFF) -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-views-check

# The grade's floorplan and scan checks must reject a stream pin moved south, an outline
# one row taller than the two-lane block's, and two flops that trade chains
.PHONY: grade-check-floorplan-bad grade-check-outline-bad grade-check-scan-bad
GR_CHECK = BUILD_DIR=$(GR_FLOW) SDC_FILE=$(GR_SDC) SHIFT_SDC_FILE=$(GR_SHIFT_SDC) $(LAYOUT) $(LAYOUT_FLAGS)

grade-check-floorplan-bad: grade-place
	python3 tests/move_pin.py $(GR_FLOW)/place.def $(GR_FLOW)/bad_pin.def 'ks_in_tdata[5]'
	if CHECK_INPUT=$(GR_FLOW)/bad_pin.def $(GR_CHECK) flow/check_floorplan.tcl > $(GR_FLOW)/bad_pin.log 2>&1; then echo "floorplan check passed a bad input"; exit 1; fi
	grep "FAIL" $(GR_FLOW)/bad_pin.log
	grep -q "FAIL ks_in_tdata.5. is on the" $(GR_FLOW)/bad_pin.log

grade-check-outline-bad: grade-place
	python3 tests/taller_outline.py $(GR_FLOW)/place.def $(GR_FLOW)/bad_outline.def
	if CHECK_INPUT=$(GR_FLOW)/bad_outline.def $(GR_CHECK) flow/check_floorplan.tcl > $(GR_FLOW)/bad_outline.log 2>&1; then echo "floorplan check passed a taller outline"; exit 1; fi
	grep "FAIL" $(GR_FLOW)/bad_outline.log
	grep -q "FAIL die is (0.0 0.0 164.646 245.16), frozen at" $(GR_FLOW)/bad_outline.log

grade-check-scan-bad: grade-scan_stitch
	$(GR_CHECK) flow/scan_break.tcl > $(GR_FLOW)/bad_scan.log 2>&1
	if CHECK_INPUT=$(GR_FLOW)/bad_scan.def $(GR_CHECK) flow/check_floorplan.tcl >> $(GR_FLOW)/bad_scan.log 2>&1; then echo "scan check passed a bad input"; exit 1; fi
	grep -q "FAIL chain 0: .* is clocked by 'hclk'" $(GR_FLOW)/bad_scan.log
	grep -c "^FAIL" $(GR_FLOW)/bad_scan.log

# Two-lane block with the stream-port fixes (tools/two_lane.mk builds its copy and layout)
TL_SIGNOFF := $(SIGNOFF_OUT)/windermere_two_lane
.PHONY: two-lane-bench two-lane-mutants two-lane-coverage

two-lane-bench: two-lane-source
	$(SIGNOFF) run $(TL_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/two_lane_bench -j $(SIGNOFF_CORES)

two-lane-mutants: two-lane-source
	$(SIGNOFF) run $(TL_CONFIG) --only mutants --out $(SIGNOFF_OUT)/two_lane_mutants -j $(SIGNOFF_CORES)

two-lane-coverage: two-lane-source
	$(SIGNOFF) run $(TL_CONFIG) --only coverage --out $(SIGNOFF_OUT)/two_lane_coverage -j $(SIGNOFF_CORES)

# The copy's own checks run the two-lane targets on its files. Its built layout files count
# as old there, so that those targets never remake them from release 1.1's netlist.
TL_BUILT := floorplan macros pins pdn taps scan_swap slices place scan_stitch cts route eco
TL_KEEP := $(foreach stage,$(TL_BUILT),-o $(TL_FLOW)/$(stage).odb) -o $(TL_NETLIST) \
	$(foreach file,final.def final.v final.gds eco.spef place.def,-o $(TL_FLOW)/$(file))
TL_MAKE = $(MAKE) --no-print-directory $(TL_KEEP) BUILD_DIR=$(TL_FLOW) NETLIST=$(TL_NETLIST) \
	DESIGN_JSON=$(TL_DESIGN) DESIGN_FILES="$(TL_FILES)" SDC_FILE=$(TL_SDC) SHIFT_SDC_FILE=$(TL_SHIFT_SDC) \
	POWER_PERIOD_NS=$(TL_PERIOD_NS) POWER_SDC=$(TL_SDC) VIEWS_SDC="$(TL_SDC) $(TL_SHIFT_SDC)"
TL_VIEWS := $(TL_DIR)/views
.PHONY: two-lane-checks two-lane-checks-placed two-lane-vt-share two-lane-flow-results two-lane-scan-shift \
	two-lane-idle-ratio two-lane-views two-lane-views-check two-lane-early two-lane-own-checks two-lane-signoff two-lane-image

two-lane-checks-placed: two-lane-scan_stitch two-lane-source
	$(TL_MAKE) checks

two-lane-checks: two-lane-gds
	$(TL_MAKE) checks CHECK_STAGE=eco

two-lane-vt-share: two-lane-gds
	$(TL_MAKE) vt-share

two-lane-flow-results: two-lane-gds
	$(TL_MAKE) flow-results

two-lane-scan-shift: two-lane-gds
	$(TL_MAKE) scan-shift SCAN_DIR=$(TL_DIR)/scan_shift

two-lane-idle-ratio: two-lane-gds
	$(TL_MAKE) idle-ratio POWER_DIR=$(TL_DIR)/idle_ratio

# Picture of the copy's routed block
two-lane-image: two-lane-gds
	$(TL_MAKE) image

two-lane-views: two-lane-gds
	$(TL_MAKE) views VIEWS_DIR=$(TL_VIEWS)

two-lane-views-check:
	mkdir -p $(TL_DIR)/views_check
	VIEWS_TIMER="$(LAYOUT) $(LAYOUT_FLAGS)" python3 tests/views_check.py $(TL_VIEWS) $(TL_FLOW) $(TL_SIGNOFF)/report.json \
	    --work $(TL_DIR)/views_check

# Constraints and taps on the placed copy
two-lane-early: two-lane-place two-lane-source
	$(SIGNOFF) run $(TL_CONFIG) --early $(TL_FLOW)/place.def --out $(SIGNOFF_OUT)/two_lane_early -j $(SIGNOFF_CORES)

two-lane-own-checks: two-lane-pins-table two-lane-checks-placed two-lane-checks two-lane-vt-share two-lane-flow-results two-lane-four-state two-lane-scan-shift two-lane-idle-ratio two-lane-views

# Whole sign-off of the copy with its own checks on the same database
two-lane-signoff: two-lane-own-checks
	$(SIGNOFF) run $(TL_CONFIG) --out $(TL_SIGNOFF) -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory two-lane-views-check

# The copy's floorplan and scan checks must reject a stream pin moved south, an outline one
# row taller than the frozen one, and two flops that trade chains
.PHONY: two-lane-check-floorplan-bad two-lane-check-outline-bad two-lane-check-scan-bad
TL_CHECK = BUILD_DIR=$(TL_FLOW) SDC_FILE=$(TL_SDC) SHIFT_SDC_FILE=$(TL_SHIFT_SDC) $(LAYOUT) $(LAYOUT_FLAGS)

two-lane-check-floorplan-bad: two-lane-place
	python3 tests/move_pin.py $(TL_FLOW)/place.def $(TL_FLOW)/bad_pin.def 'ks_in_tdata[5]'
	if CHECK_INPUT=$(TL_FLOW)/bad_pin.def $(TL_CHECK) flow/check_floorplan.tcl > $(TL_FLOW)/bad_pin.log 2>&1; then echo "floorplan check passed a bad input"; exit 1; fi
	grep "FAIL" $(TL_FLOW)/bad_pin.log
	grep -q "FAIL ks_in_tdata.5. is on the" $(TL_FLOW)/bad_pin.log

two-lane-check-outline-bad: two-lane-place
	python3 tests/taller_outline.py $(TL_FLOW)/place.def $(TL_FLOW)/bad_outline.def
	if CHECK_INPUT=$(TL_FLOW)/bad_outline.def $(TL_CHECK) flow/check_floorplan.tcl > $(TL_FLOW)/bad_outline.log 2>&1; then echo "floorplan check passed a taller outline"; exit 1; fi
	grep "FAIL" $(TL_FLOW)/bad_outline.log
	grep -q "FAIL die is (0.0 0.0 164.646 245.16), frozen at" $(TL_FLOW)/bad_outline.log

two-lane-check-scan-bad: two-lane-scan_stitch
	$(TL_CHECK) flow/scan_break.tcl > $(TL_FLOW)/bad_scan.log 2>&1
	if CHECK_INPUT=$(TL_FLOW)/bad_scan.def $(TL_CHECK) flow/check_floorplan.tcl >> $(TL_FLOW)/bad_scan.log 2>&1; then echo "scan check passed a bad input"; exit 1; fi
	grep -q "FAIL chain 0: .* is clocked by 'hclk'" $(TL_FLOW)/bad_scan.log
	grep -c "^FAIL" $(TL_FLOW)/bad_scan.log

# Standard-cell leakage at TT and SS and the SLVT share of the grade's routed block and of
# release 1.2's, which the grade's record compares (flow/leakage.tcl)
.PHONY: grade-leakage
grade-leakage: grade-gds saturation-gds
	for db in $(GR_FLOW)/eco.odb $(ECO_LAYOUT)/saturation.odb; do \
	    LEAK_DB=$$db LEAK_REPORT=$$db.leakage.rpt $(LAYOUT) $(LAYOUT_FLAGS) -log $$db.leakage.log flow/leakage.tcl > /dev/null \
	        || { tail -20 $$db.leakage.log; exit 1; }; \
	    echo "$$db:"; cat $$db.leakage.rpt; \
	done

# The grade's pins are release 1.2's: the table must be what its generator writes from
# release 1.2's routed DEF, and the pin stage must stop on a table that lacks a port.
.PHONY: grade-pins-table grade-pins-bad
grade-pins-table: saturation-gds
	mkdir -p $(GR_DIR)
	python3 flow/grade/pin_table.py $(ECO_LAYOUT)/saturation.def $(GR_DIR)/pins.tsv
	cmp $(GR_DIR)/pins.tsv flow/grade/pins.tsv

grade-pins-bad: grade-place
	rm -rf $(GR_DIR)/bad_pins && mkdir -p $(GR_DIR)/bad_pins
	ln -s $(GR_FLOW)/macros.odb $(GR_DIR)/bad_pins/macros.odb
	grep -v '^ks_in_tdata\[5\]	' flow/grade/pins.tsv > $(GR_DIR)/bad_pins/pins.tsv
	if PIN_TABLE=$(GR_DIR)/bad_pins/pins.tsv BUILD_DIR=$(GR_DIR)/bad_pins SDC_FILE=$(GR_SDC) SHIFT_SDC_FILE=$(GR_SHIFT_SDC) \
	    $(LAYOUT) $(LAYOUT_FLAGS) flow/grade/pins.tcl > $(GR_DIR)/bad_pins/pins.out 2>&1; then \
	    echo "pin stage passed a table without ks_in_tdata[5]"; exit 1; fi
	grep "pins: port ks_in_tdata\[5\] has no row in the table" $(GR_DIR)/bad_pins/pins.out

# The two-lane block's pin stage reads the grade's table, which must be what its generator
# writes from release 1.2's routed DEF
.PHONY: two-lane-pins-table
two-lane-pins-table: saturation-gds
	mkdir -p $(TL_DIR)
	python3 flow/grade/pin_table.py $(ECO_LAYOUT)/saturation.def $(TL_DIR)/pins.tsv
	cmp $(TL_DIR)/pins.tsv flow/grade/pins.tsv

# The grade's flow results must fail on its own log with a setup miss written in
.PHONY: grade-flow-results-bad
grade-flow-results-bad: grade-route
	sed 's/^worst slack max .*/worst slack max -4.2/' $(GR_FLOW)/eco.log > $(GR_FLOW)/bad_results.log
	grep -q "^worst slack max -4.2$$" $(GR_FLOW)/bad_results.log
	if python3 tests/flow_results.py $(GR_FLOW)/bad_results.log $(GR_FLOW)/route.drc.rpt signoff/pending > $(GR_FLOW)/bad_results.out; then echo "flow results passed a setup miss"; exit 1; fi
	grep "^FAIL flow_setup" $(GR_FLOW)/bad_results.out
