# Scan shift simulation of the routed netlist in Poppy, for inclusion in the top Makefile after tools.mk

POPPY ?= poppy
SCAN_DIR := $(ROOT_DIR)/build/scan_shift
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
SCAN_THREADS ?= 4
SCAN_WALL ?= 600
SCAN_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS := $(ROOT_DIR)/rtl/macro_models/fakeram_256x64.sv $(ROOT_DIR)/rtl/macro_models/fakeram7_128x64.sv
SCAN_BENCH := $(ROOT_DIR)/tests/scan_shift_tb.sv

# Chain trace
# Walks each chain back from its scan_out port to scan_in through scan flops, buffers and
# inverters, and writes chain, flops, inverters, buffers and polarity a line. Every SDFH
# flop gives only QN, so the polarity is the parity of flops and inverters together. Any
# other cell on the way stops the trace.
define SCAN_TRACE
import re, sys
netlist, output = sys.argv[1:3]
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist).read(), flags=re.S)
drivers = {}
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
    pins = {pin: "".join(net.split()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
    if cell.startswith("SDFH"):
        drivers[pins.get("QN")] = (cell, pins.get("SI"), 1)
    elif re.match(r"(BUF|HB)", cell):
        drivers[pins.get("Y")] = (cell, pins.get("A"), 0)
    elif re.match(r"(INV|CKINV)", cell):
        drivers[pins.get("Y")] = (cell, pins.get("A"), 1)
chains = sorted(int(index) for index in re.findall(r"\.Y\(scan_out\[(\d+)\]\)", text))
if chains != list(range(8)):
    sys.exit(f"scan trace: scan_out buffers found for chains {chains}")
with open(output, "w") as file:
    for chain in chains:
        net, flops, inverters, buffers, seen = f"scan_out[{chain}]", 0, 0, 0, set()
        while net != f"scan_in[{chain}]":
            if net not in drivers or net in seen:
                sys.exit(f"scan trace: chain {chain} stops at net {net}")
            seen.add(net)
            cell, net, inverts = drivers[net]
            flop = cell.startswith("SDFH")
            flops += flop
            inverters += inverts and not flop
            buffers += not inverts
        print(chain, flops, inverters, buffers, (flops + inverters) % 2, file=file)
        print(f"scan trace: chain {chain}: {flops} flops, {inverters} inverters, {buffers} buffers")
endef
export SCAN_TRACE

# Shift run of netlist $(1) in folder $(2). Only the kit's RVT models exist, so the LVT
# and SLVT cells get renamed copies of them. The simulator's exit code is kept in
# exit_code, and a run over SCAN_WALL seconds ends with 124.
define scan_run
	@test -f $(1) || { echo "scan shift: no netlist $(1)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan shift: no chain table $(SCAN_CHAINS)"; exit 1; }
	@test -n "$(wildcard $(SCAN_STDCELL)/asap7sc7p5t_*_RVT_*.v)" || { echo "scan shift: no cell models in $(SCAN_STDCELL)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/cells
	for model in $(SCAN_STDCELL)/asap7sc7p5t_*_RVT_*.v; do \
	    for vt in L SL; do \
	        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(2)/cells/$$(basename $$model .v)_$$vt.v || exit 1; \
	    done; \
	done
	python3 -c "$$SCAN_TRACE" $(1) $(2)/trace.txt
	ls $(SCAN_STDCELL)/asap7sc7p5t_*_RVT_*.v $(2)/cells/*.v > $(2)/files.f
	printf '%s\n' $(SCAN_MACROS) $(1) $(SCAN_BENCH) >> $(2)/files.f
	cd $(2) && /usr/bin/time -f "scan shift: %e s, %M kB" timeout $(SCAN_WALL) $(POPPY) sim -f files.f \
		--top scan_shift_tb -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
		+chains=$(SCAN_CHAINS) +trace=trace.txt > shift.log 2> time.log; \
		echo $$? > exit_code
	@grep "^chain" $(2)/shift.log || true
	@tail -1 $(2)/time.log
endef

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/final)
	@code=$$(cat $(SCAN_DIR)/final/exit_code); \
	if [ "$$code" = 124 ]; then echo "scan shift: time-out after $(SCAN_WALL) s"; exit 1; fi; \
	tail -1 $(SCAN_DIR)/final/shift.log | grep -qx "SCAN PASS" && [ "$$code" = 0 ] || \
	{ tail -20 $(SCAN_DIR)/final/shift.log; echo "scan shift: exit $$code"; exit 1; }
	@echo "scan shift: SCAN PASS"

# Chain 3 with the flops at positions 900 and 901 trading scan inputs must come out one
# flop short, as a clean SCAN FAIL rather than a crash or a time-out.
scan-shift-bad:
	mkdir -p $(SCAN_DIR)
	python3 $(ROOT_DIR)/tests/cases/scan_chain_broken.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/broken.v --chain 3 --position 900
	$(call scan_run,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken)
	@code=$$(cat $(SCAN_DIR)/broken/exit_code); \
	if [ "$$code" = 0 ]; then echo "scan shift passed a broken chain"; exit 1; fi; \
	tail -1 $(SCAN_DIR)/broken/shift.log | grep -qx "SCAN FAIL" || { tail -20 $(SCAN_DIR)/broken/shift.log; exit 1; }
	grep "^chain 3  clk  length 1816 (table 1817) .*FAIL$$" $(SCAN_DIR)/broken/shift.log
	test $$(grep -c "^chain .*FAIL$$" $(SCAN_DIR)/broken/shift.log) = 1
	@echo "scan-shift-bad: chain 3 is one flop short, as expected"
