# Idle and full-load power of the routed block, from a netlist simulation of the workload

POPPY ?= poppy
POWER_DIR := $(ROOT_DIR)/build/idle_ratio
POWER_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_SEED ?= 1
POWER_SIM_THREADS ?= 2
# The core period of the bench runs (the speed grade gives its own)
POWER_PERIOD_NS ?= 0.709
POWER_SDC ?= $(ROOT_DIR)/constraints/windermere_func.sdc
POWER_RUN := --top windermere_tb --seed $(POWER_SEED) --timescale 1ns/1ps +test=workload +period_ns=$(POWER_PERIOD_NS)
POWER_BENCH := $(shell test -f $(DESIGN_JSON) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
POWER_MACROS := rtl/macro_models/fakeram_256x64.sv rtl/macro_models/fakeram7_128x64.sv

.PHONY: idle-ratio idle-ratio-bad

# RTL run of the workload, for the window figures
$(POWER_DIR)/rtl/workload.log: $(DESIGN_FILES) $(POWER_MACROS) $(POWER_BENCH)
	mkdir -p $(dir $@)
	printf '%s\n' $(POWER_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(DESIGN_FILES) $(POWER_MACROS) $(POWER_BENCH) > $(dir $@)files.f
	cd $(ROOT_DIR) && $(POPPY) sim -f $(dir $@)files.f $(POWER_RUN) --threads $(POWER_SIM_THREADS) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	tail -1 $@.run | grep -qx "BENCH PASS" || { tail -20 $@.run; exit 1; }
	mv $@.run $@
	grep "^FIGURE [a-z]*_[a-z]*_ns" $@

# The kit has models of the RVT cells only. The LVT and SLVT cells behave the same, so
# their models are copies with the cell names changed.
$(POWER_DIR)/gate/files.f: $(BUILD_DIR)/final.v $(POWER_MACROS) $(POWER_BENCH)
	mkdir -p $(POWER_DIR)/cells $(dir $@)
	for model in $(POWER_MODELS)/asap7sc7p5t_*_RVT_TT_*.v; do \
	    name=$$(basename $$model); \
	    cp $$model $(POWER_DIR)/cells/$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(POWER_DIR)/cells/$$(echo $$name | sed s/RVT/LVT/); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(POWER_DIR)/cells/$$(echo $$name | sed s/RVT/SLVT/); \
	done
	printf '%s\n' $(POWER_DIR)/cells/*.v $(BUILD_DIR)/final.v $(POWER_MACROS) $(POWER_BENCH) > $@

# Netlist run up to the end of one window, counting toggles from its start
# The simulator ends such a run with exit status 1, so the status file must show a
# time-out within a nanosecond before the window's end instead (it names the last
# time step that ran). The bench prints the window's end rounded to 0.1 ns, and prints
# its figures at that very time, so the run goes 50 ps past the printed end: at 625 ps
# the idle window ended at 13,010.9375 ns, printed as 13,010.9, and a run cut there
# never reached the figures.
.PRECIOUS: $(POWER_DIR)/gate/%.saif
$(POWER_DIR)/gate/%.saif: $(POWER_DIR)/rtl/workload.log $(POWER_DIR)/gate/files.f
	rm -f $@ $(POWER_DIR)/gate/$*.status
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" {printf "%.0f", $$3 * 1000}' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" {printf "%.0f", $$3 * 1000 + 50}' $<); \
	test -n "$$start" && test -n "$$end" || { echo "no $* window in $<"; exit 1; }; \
	cd $(ROOT_DIR) && /usr/bin/time -f "$* run: %e s, %M kB" -o $(POWER_DIR)/gate/$*.time $(POPPY) sim -f $(POWER_DIR)/gate/files.f $(POWER_RUN) \
	    --threads $(POWER_SIM_THREADS) -nospecify -timeout $$end \
	    --activity $@.run --activity-scope windermere_tb.dut --activity-from $$start \
	    --status $(POWER_DIR)/gate/$*.status --status-ended > $(POWER_DIR)/gate/$*.log 2>&1; \
	awk -v end=$$end '$$1 == "timeout" && $$2 <= end && $$2 > end - 1000 {ok = 1} END {exit !ok}' $(POWER_DIR)/gate/$*.status \
	    || { cat $(POWER_DIR)/gate/$*.status; tail -20 $(POWER_DIR)/gate/$*.log; exit 1; }
	! grep "BENCH FAIL" $(POWER_DIR)/gate/$*.log
	mv $@.run $@
	tail -1 $(POWER_DIR)/gate/$*.time

# Power of one window on the routed database
$(POWER_DIR)/%.rpt: $(POWER_DIR)/gate/%.saif $(ROOT_DIR)/flow/power.tcl $(POWER_SDC) $(BUILD_DIR)/eco.spef
	@test -f $(BUILD_DIR)/eco.odb || { echo "no routed database $(BUILD_DIR)/eco.odb"; exit 1; }
	cd $(ROOT_DIR) && POWER_ACTIVITY=$< POWER_REPORT=$@ /usr/bin/time -f "$* power: %e s, %M kB" -o $(POWER_DIR)/$*.time \
	    $(LAYOUT) $(LAYOUT_FLAGS) -log $(POWER_DIR)/$*.log $(ROOT_DIR)/flow/power.tcl > /dev/null \
	    || { rm -f $@; tail -20 $(POWER_DIR)/$*.log; exit 1; }
	cat $(POWER_DIR)/$*.time

idle-ratio: $(POWER_DIR)/load.rpt $(POWER_DIR)/idle.rpt
	python3 $(ROOT_DIR)/tests/idle_ratio.py --figures $(POWER_DIR)/rtl/workload.log \
	    --figures $(POWER_DIR)/gate/idle.log $^

# Hand-written reports: an idle window over the limit, one without its annotation
# section, and one whose activity reached few pins
POWER_CASES := $(ROOT_DIR)/tests/cases
idle-ratio-bad:
	mkdir -p $(POWER_DIR)/bad
	for case in over:"of full load" no_annotation:"no Annotation section" unannotated:"pins have activity"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 $(ROOT_DIR)/tests/idle_ratio.py --figures $(POWER_CASES)/idle_ratio_figures.log \
	        $(POWER_CASES)/idle_ratio_load.rpt $(POWER_CASES)/idle_ratio_$$name.rpt > $(POWER_DIR)/bad/$$name.log 2>&1; then \
	        echo "idle ratio passed the case $$name"; exit 1; fi; \
	    grep "FAIL" $(POWER_DIR)/bad/$$name.log; \
	    grep -q "^idle ratio: FAIL .*$$reason" $(POWER_DIR)/bad/$$name.log || exit 1; \
	done
