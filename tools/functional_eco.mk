# Functional ECO of release 1.2 (saturation events), for inclusion in the top Makefile
# after the other tool includes. Release 1.1's files stay as they are: the patches in
# eco/saturation/ go onto a copy in build/, whose synthesis gives the cells that the
# ECO stage adds to release 1.1's routed database.

ECO_DIR := $(ROOT_DIR)/build/saturation
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(addprefix $(ROOT_DIR)/eco/saturation/,rtl.patch model.patch tb.patch)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/synth/synth.v
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: saturation-source saturation-synth saturation-cones saturation-stage saturation-stage-bad saturation-gds saturation-four-state saturation-equivalence saturation-equivalence-bad

# Patched copy
# The design file of the copy names its sources from the project's root, as sign-off reads it.
$(ECO_DESIGN): $(ECO_PATCHES) $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard $(ROOT_DIR)/model/*.sv $(ROOT_DIR)/tb/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ROOT_DIR) && cp -r rtl model tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	    d["files"] = [p + "/" + f for f in d["files"]]; d["bench"]["files"] = [p + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = p + "/" + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SRC)/design.json build/saturation/src $@

saturation-source: $(ECO_DESIGN)

# Synthesis of the patched RTL, with release 1.1's script
$(ECO_NETLIST): $(ECO_DESIGN) $(SYNTH_SCRIPT) $(ROOT_DIR)/constraints/windermere_func.sdc
	mkdir -p $(dir $@)
	cd $(ROOT_DIR) && LANES=2 $(SYNTH) $(SYNTH_SCRIPT) $(dir $@) $(ECO_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $@)/synth.log

saturation-synth: $(ECO_NETLIST)

# New registers and their cones
$(ECO_LAYOUT)/cones.tcl: $(ECO_NETLIST) $(NETLIST) $(ROOT_DIR)/eco/saturation/cones.py
	mkdir -p $(ECO_LAYOUT)
	python3 $(ROOT_DIR)/eco/saturation/cones.py $(ECO_NETLIST) $(NETLIST) $@ > $(ECO_LAYOUT)/cones.log
	head -1 $(ECO_LAYOUT)/cones.log

saturation-cones: $(ECO_LAYOUT)/cones.tcl

# The ECO stage on release 1.1's routed database
ECO_STAGE_ENV = BUILD_DIR=$(ECO_LAYOUT) ECO_START=$(BUILD_DIR)/eco.odb ECO_SLICES=$(BUILD_DIR)/slices.tsv
$(ECO_LAYOUT)/saturation.odb: $(BUILD_DIR)/eco.odb $(ECO_LAYOUT)/cones.tcl $(ROOT_DIR)/eco/saturation/saturation.tcl $(FLOW)/setup.tcl
	cd $(ROOT_DIR) && $(ECO_STAGE_ENV) ECO_CONES=$(ECO_LAYOUT)/cones.tcl /usr/bin/time -f "saturation: %e s, %M kB" \
	    $(LAYOUT) $(LAYOUT_FLAGS) -log $(ECO_LAYOUT)/saturation.log $(ROOT_DIR)/eco/saturation/saturation.tcl > /dev/null \
	    2> $(ECO_LAYOUT)/saturation.time || { tail -20 $(ECO_LAYOUT)/saturation.log; exit 1; }
	cat $(ECO_LAYOUT)/saturation.time
	grep "^saturation: .*\(added\|stitched\|gave way\|hold buffers\)" $(ECO_LAYOUT)/saturation.log

saturation-stage: $(ECO_LAYOUT)/saturation.odb

# The stage must stop on a cone that reads a register the database lacks
saturation-stage-bad: $(ECO_LAYOUT)/cones.tcl $(BUILD_DIR)/eco.odb
	mkdir -p $(ECO_DIR)/bad_stage
	sed '0,/register {u_host.fabric_reset_q\$$_DFF_P_}/s//register {u_host.fabric_reset_lost_q$$_DFF_P_}/' $< > $(ECO_DIR)/bad_stage/cones.tcl
	grep -q fabric_reset_lost_q $(ECO_DIR)/bad_stage/cones.tcl
	if cd $(ROOT_DIR) && BUILD_DIR=$(ECO_DIR)/bad_stage ECO_START=$(BUILD_DIR)/eco.odb ECO_SLICES=$(BUILD_DIR)/slices.tsv \
	    ECO_CONES=$(ECO_DIR)/bad_stage/cones.tcl $(LAYOUT) $(LAYOUT_FLAGS) -log $(ECO_DIR)/bad_stage/saturation.log \
	    $(ROOT_DIR)/eco/saturation/saturation.tcl > /dev/null 2>&1; then echo "the ECO stage passed a cone with a missing register"; exit 1; fi
	grep "register u_host.fabric_reset_lost_q\$$_DFF_P_ is not in the database" $(ECO_DIR)/bad_stage/saturation.log

# GDS of the ECO's database
$(ECO_LAYOUT)/saturation.gds: $(ECO_LAYOUT)/saturation.odb $(FLOW)/gds.py
	cd $(ROOT_DIR) && $(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(ECO_LAYOUT)/saturation.def -rd gds_file=$@ > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	grep "^gds:" $(ECO_LAYOUT)/gds.log

saturation-gds: $(ECO_LAYOUT)/saturation.gds

# The released checks read a routed block under the released flow's file names, so the
# ECO's files are linked under those names in a folder of their own.
ECO_VIEW := $(ECO_DIR)/routed
ECO_LINKS := eco.odb:../layout/saturation.odb eco.spef:../layout/saturation.spef final.def:../layout/saturation.def \
	final.v:../layout/saturation.v final.gds:../layout/saturation.gds eco.log:../layout/saturation.log \
	route.drc.rpt:../layout/saturation.drc.rpt scan_chains.tsv:../layout/scan_chains.tsv slices.tsv:../../flow/slices.tsv
ECO_OLD := $(foreach link,$(ECO_LINKS),-o $(ECO_VIEW)/$(firstword $(subst :, ,$(link))))
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_OLD) BUILD_DIR=$(ECO_VIEW) DESIGN_JSON=$(ECO_DESIGN) DESIGN_FILES="$(ECO_FILES)"

.PHONY: saturation-view
saturation-view: $(ECO_LAYOUT)/saturation.gds
	mkdir -p $(ECO_VIEW)
	cd $(ECO_VIEW) && for link in $(ECO_LINKS); do ln -sfn $${link#*:} $${link%%:*}; done

# Four-state run of the patched RTL
saturation-four-state: $(ECO_DESIGN)
	mkdir -p $(ECO_DIR)/four_state
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + d["files"] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(ECO_DESIGN) $(CELL_MODELS) > $(ECO_DIR)/four_state/files.f
	cd $(ROOT_DIR) && $(POPPY) sim -f $(ECO_DIR)/four_state/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps \
	    +test=$(SIM_RUN) +period_ns=0.709 > $(ECO_DIR)/four_state/$(SIM_RUN).log 2>&1 || { tail -20 $(ECO_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	tail -1 $(ECO_DIR)/four_state/$(SIM_RUN).log | grep -qx "BENCH PASS" || { tail -20 $(ECO_DIR)/four_state/$(SIM_RUN).log; exit 1; }
	@echo "eco four-state $(SIM_RUN): BENCH PASS"

# Equivalence of the ECO's netlist with the patched RTL, and a netlist with one gate
# changed that must be found
ECO_EQ = EQ_NETLIST=$(ECO_LAYOUT)/saturation.v EQ_SOURCES="$(ECO_FILES)" EQ_STAGES=$(ECO_DIR)/synth/stages

saturation-equivalence: $(ECO_LAYOUT)/saturation.odb
	$(MAKE) --no-print-directory -o $(ECO_LAYOUT)/saturation.v equivalence $(ECO_EQ) EQ_RUN=$(ROOT_DIR)/build/equivalence/saturation

saturation-equivalence-bad: $(ECO_LAYOUT)/saturation.odb
	$(MAKE) --no-print-directory -o $(ECO_LAYOUT)/saturation.v equivalence-bad $(ECO_EQ) EQ_BROKEN=$(ROOT_DIR)/build/equivalence/saturation_broken

# The patched bench must fail on the patched RTL with one saturation mutant in it
ECO_BAD_MUTANT ?= $(ROOT_DIR)/tests/cases/saturation_mutants/01_sp_lane_flag_stuck_low.patch
saturation-bench-bad: $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/bad_bench && mkdir -p $(ECO_DIR)/bad_bench
	cp -r $(ECO_SRC)/rtl $(ECO_DIR)/bad_bench/
	patch -d $(ECO_DIR)/bad_bench -p1 --forward --no-backup-if-mismatch -s < $(ECO_BAD_MUTANT)
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + [f.replace(sys.argv[3], sys.argv[4]) for f in d["files"]] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(ECO_DESIGN) $(CELL_MODELS) build/saturation/src/rtl build/saturation/bad_bench/rtl > $(ECO_DIR)/bad_bench/files.f
	if cd $(ROOT_DIR) && $(POPPY) sim -f $(ECO_DIR)/bad_bench/files.f --top windermere_tb --seed $(SIM_SEED) --threads 3 --timescale 1ns/1ps \
	    +test=saturation +period_ns=0.709 > $(ECO_DIR)/bad_bench/saturation.log 2>&1 && tail -1 $(ECO_DIR)/bad_bench/saturation.log | grep -qx "BENCH PASS"; \
	    then echo "the patched bench passed a saturation mutant"; exit 1; fi
	grep -m1 "BENCH FAIL" $(ECO_DIR)/bad_bench/saturation.log

# Every mutant of the new logic in tests/cases/saturation_mutants/ must make some run of
# the patched bench fail: at two lanes, or at one lane for the one-lane code. A mutant
# that survives both is listed and fails the step.
ECO_MUTANTS := $(sort $(wildcard $(ROOT_DIR)/tests/cases/saturation_mutants/*.patch))
ECO_MUTANT_RUNS := saturation workload random errors coefficients reconfigure short_frames long_frames core_reset fabric_reset reset_sweep reset_both
.PHONY: saturation-logic-mutants
saturation-logic-mutants: $(ECO_DESIGN)
	@test -n "$(ECO_MUTANTS)" || { echo "eco mutants: no mutants in tests/cases/saturation_mutants"; exit 1; }
	rm -rf $(ECO_DIR)/mutants && mkdir -p $(ECO_DIR)/mutants
	@survivors=""; \
	for patch in $(ECO_MUTANTS); do \
	    name=$$(basename $$patch .patch); work=$(ECO_DIR)/mutants/$$name; \
	    mkdir -p $$work && cp -r $(ECO_SRC)/rtl $$work/ || exit 1; \
	    patch -d $$work -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "eco mutants: $$name does not apply"; exit 1; }; \
	    python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + [f.replace(sys.argv[3], sys.argv[4]) for f in d["files"]] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	        $(ECO_DESIGN) $(CELL_MODELS) build/saturation/src/rtl $$work/rtl > $$work/files.f || exit 1; \
	    caught=""; \
	    for lanes in 2 1; do \
	        define=$$(test $$lanes = 1 && echo "-D BENCH_LANES_1"); \
	        for run in $(ECO_MUTANT_RUNS); do \
	            (cd $(ROOT_DIR) && timeout 300 $(POPPY) sim -f $$work/files.f $$define --top windermere_tb --seed $(SIM_SEED) --threads 2 \
	                --timescale 1ns/1ps +test=$$run +period_ns=0.709 > $$work/$$run.$$lanes.log 2>&1); \
	            if ! tail -1 $$work/$$run.$$lanes.log | grep -qx "BENCH PASS"; then caught="$$run at $$lanes lane(s)"; break 2; fi; \
	        done; \
	    done; \
	    if [ -n "$$caught" ]; then echo "eco mutants: $$name caught by $$caught"; \
	    else echo "eco mutants: $$name SURVIVED"; survivors="$$survivors $$name"; fi; \
	done; \
	test -z "$$survivors" || { echo "eco mutants: survivors:$$survivors"; exit 1; }
	@echo "eco mutants: all $(words $(ECO_MUTANTS)) caught"

# The patched bench at one lane: every run must end in BENCH PASS
.PHONY: saturation-bench-lanes1
saturation-bench-lanes1: $(ECO_DESIGN)
	mkdir -p $(ECO_DIR)/lanes1
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + d["files"] + ["rtl/macro_models/fakeram_256x64.sv", "rtl/macro_models/fakeram7_128x64.sv"] + d["bench"]["files"]))' \
	    $(ECO_DESIGN) $(CELL_MODELS) > $(ECO_DIR)/lanes1/files.f
	@failed=""; for run in $(ECO_MUTANT_RUNS); do \
	    (cd $(ROOT_DIR) && $(LANES1_SIM) -f $(ECO_DIR)/lanes1/files.f +test=$$run > $(ECO_DIR)/lanes1/$$run.log 2>&1); \
	    if tail -1 $(ECO_DIR)/lanes1/$$run.log | grep -qx "BENCH PASS"; then echo "eco one lane $$run: BENCH PASS"; \
	    else tail -5 $(ECO_DIR)/lanes1/$$run.log; echo "eco one lane $$run: failed"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "eco one lane: failed:$$failed"; exit 1; }
