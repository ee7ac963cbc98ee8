# scan shift simulation of the stitched netlist: make -f tests/scan/Makefile [SCAN_NETLIST=...] [SCAN_CHAINS=...]

THIS_MAKEFILE := $(realpath $(lastword $(MAKEFILE_LIST)))
ROOT := $(realpath $(dir $(THIS_MAKEFILE))/../..)
PYTHON ?= python3
SEED ?= 1

-include $(ROOT)/tools/tools.mk

FLOW ?= $(ROOT)/build/flow
SCAN_NETLIST ?= $(FLOW)/final.v
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
BUILD ?= $(realpath $(ROOT)/build)/tests/scan
MACRO_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

.PHONY: scan-shift

scan-shift:
	$(if $(value simulate),,$(error no simulate command in tools/tools.mk))
	$(if $(FLOW_HOME),,$(error FLOW_HOME is not set))
	@test -f $(SCAN_NETLIST) || { echo "scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan: no chain list $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/tests/scan/cell_models.py $(BUILD)/cell_models.v
	$(PYTHON) $(ROOT)/tests/scan/chain_table.py $(SCAN_CHAINS) $(BUILD)/chains.svh
	printf '%s\n' -nospecify +incdir+$(BUILD) $(BUILD)/cell_models.v $(MACRO_MODEL) $(abspath $(SCAN_NETLIST)) \
	  $(ROOT)/tests/scan/tb_scan_shift.sv > $(BUILD)/sources.f
	cd $(BUILD) && $(call simulate,$(BUILD)/sources.f,tb_scan_shift,$(SEED)) > $(BUILD)/run.log 2>&1; \
	  status=$$?; \
	  grep -v -i 'warning' $(BUILD)/run.log | tail -n 25; \
	  test $$status -eq 0 && grep -q -x "SCAN SHIFT PASS" $(BUILD)/run.log && ! grep -q -E "FAIL|ERROR" $(BUILD)/run.log \
	    || { echo "scan: FAILED (exit $$status, log $(BUILD)/run.log)"; exit 1; }
	@echo "scan: passed"
