# Equivalence of the netlist against the RTL, for inclusion in the top Makefile after tools.mk

EQCHECK ?= eqcheck
# The last netlist of the flow: the routed one, written by the post-route stage
EQ_NETLIST ?= $(BUILD_DIR)/final.v
EQ_STAGES ?= $(dir $(NETLIST))stages
EQ_TOP ?= windermere
EQ_SOURCES ?= $(DESIGN_FILES)
EQ_RUN ?= $(ROOT_DIR)/build/equivalence/$(EQ_TOP)
EQ_THREADS ?= 4
EQ_WALL ?= 3600
EQ_MEMORY ?= 12

# Both clocks are listed. Scan is held off and scan_out taken off both sides, because
# the chains are stitched in the layout and the RTL ties scan_out to 0.
EQ_CLOCKS ?= clk hclk
EQ_CONSTANTS ?= scan_en=0 test_mode=0
EQ_REMOVED_PORTS ?= scan_out

# Libraries, as tools/synth.tcl reads them
EQ_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_MACRO_LIBS := $(EQ_NLDM)/fakeram_256x64.lib $(EQ_NLDM)/fakeram7_128x64.lib
EQ_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ AO OA INVBUF SIMPLE,\
	$(firstword $(wildcard $(EQ_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

.PHONY: equivalence equivalence-bad

$(BUILD_DIR)/final.v: $(BUILD_DIR)/eco.odb

# Reference, job and proof of netlist $(1) in run folder $(2). eqcheck refuses paths
# through a symbolic link (build/ is one) and inputs in its own folder, so it runs in
# the real folder with every input copied into in/ below it. The exit code is kept in
# exit_code.
define eq_prove
	@test -n "$(EQ_SOURCES)" || { echo "eqcheck: no design files: write design.json or give EQ_SOURCES"; exit 1; }
	@test -f "$(EQ_STAGES)/hints.lec" || echo "eqcheck: no stages in $(EQ_STAGES), so the search runs without hints"
	mkdir -p $(2)
	@run=$$(realpath $(2)) && \
	rm -rf $$run/in $$run/job.yaml $$run/report.json $$run/eqcheck.* $$run/difference.vcd $$run/exit_code && \
	mkdir -p $$run/in && \
	cd $(ROOT_DIR) && \
	echo "reference: $$run/in/reference.v" && \
	$(SYNTH) ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_CELL_LIBS) $(EQ_MACRO_LIBS)) \
		$(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --threads $(EQ_THREADS) \
		--findings $$run/in/reference.findings -o $$run/in/reference.v \
		$(EQ_SOURCES) > $$run/reference.log 2>&1 || { tail -20 $$run/reference.log; exit 1; } ; \
	python3 $(ROOT_DIR)/tools/eqcheck_job.py --work $$run --top $(EQ_TOP) --netlist $$(realpath $(1)) \
		$$(test -f $(EQ_STAGES)/hints.lec && echo --stages $$(realpath $(EQ_STAGES))) \
		$(addprefix --lib ,$(EQ_CELL_LIBS) $(EQ_MACRO_LIBS)) $(addprefix --clock ,$(EQ_CLOCKS)) \
		$(addprefix --constant ,$(EQ_CONSTANTS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
		--threads $(EQ_THREADS) --wall $(EQ_WALL) --memory $(EQ_MEMORY) || exit 1 ; \
	cd $$run && \
	echo "eqcheck: $(1) against $(EQ_TOP) in $$run" && \
	/usr/bin/time -f "eqcheck: %e s, %M kB" $(EQCHECK) --config job.yaml > eqcheck.out 2> eqcheck.time ; \
	code=$$? ; echo $$code > exit_code ; \
	grep -h "Verdict" eqcheck.out ; cat eqcheck.time
endef

equivalence: $(EQ_NETLIST)
	$(call eq_prove,$(EQ_NETLIST),$(EQ_RUN))
	@code=$$(cat $(EQ_RUN)/exit_code) && test "$$code" = 0 || { echo "eqcheck: exit $$code, see $(EQ_RUN)/eqcheck.out"; exit 1; }

# A copy of the netlist with one gate changed must end in exit 1 (not equivalent),
# which tells a real difference from a refused job.
EQ_BROKEN := $(ROOT_DIR)/build/equivalence/broken
EQ_BROKEN_FLAGS ?=
equivalence-bad: $(EQ_NETLIST)
	mkdir -p $(EQ_BROKEN)
	python3 $(ROOT_DIR)/tests/cases/equivalence_broken_gate.py $(EQ_BROKEN_FLAGS) $(EQ_NETLIST) $(EQ_BROKEN)/broken.v
	$(call eq_prove,$(EQ_BROKEN)/broken.v,$(EQ_BROKEN)/run)
	@code=$$(cat $(EQ_BROKEN)/run/exit_code) && test "$$code" = 1 || { echo "equivalence-bad: exit $$code where 1 was expected"; exit 1; }
	@echo "equivalence-bad: the changed gate was found"
