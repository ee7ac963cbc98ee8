# own simulations: make -f tests/Makefile [clock_mux|reset|burst|gray|sram_clock|ring_response|ring_reset|fifo_reset|clock_mux_gates]

THIS_MAKEFILE := $(realpath $(lastword $(MAKEFILE_LIST)))
ROOT := $(realpath $(dir $(THIS_MAKEFILE))/..)
PYTHON ?= python3
SEED ?= 1

-include $(ROOT)/tools/tools.mk

BUILD := $(or $(TESTS_BUILD),$(realpath $(ROOT)/build)/tests)
CELLS := $(BUILD)/kit_cells.v
# DESIGN_JSON names another design file, such as the derivative's or one of the ECO's patched sources
DESIGN_JSON ?= $(ROOT)/design.json
DESIGN_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDE := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN_JSON)))

# defines, unit count and case folder of the design file
DESIGN_DEFINES := $(shell $(PYTHON) $(ROOT)/scripts/design_defines.py $(DESIGN_JSON))
ifeq ($(.SHELLSTATUS),1)
$(error cannot read the defines of $(DESIGN_JSON))
endif
DEFINE_FLAGS := $(addprefix +define+,$(DESIGN_DEFINES))
UNITS := $(shell $(PYTHON) $(ROOT)/scripts/design_defines.py $(DESIGN_JSON) --value BUTTERFLY_UNITS --default 1)
CASES := $(shell $(PYTHON) $(ROOT)/tests/units/case_root.py $(DESIGN_JSON))
ifeq ($(.SHELLSTATUS),1)
$(error cannot read the case folder of $(DESIGN_JSON))
endif
CASE_FOLDER := $(if $(filter /%,$(CASES)),$(CASES),$(ROOT)/$(CASES))
UNIT_CHECK := $(ROOT)/tests/units/unit_count_check.sv

# $(call units_seen,LOG): the run's unit count check must show the design file's count on both sides
units_seen = { grep -q -x "unit count: design $(UNITS), case $(UNITS)" $(1) \
  || { echo "unit count: the design file gives $(UNITS), the run shows: $$(grep -m 1 '^unit count:' $(1) || echo nothing)"; false; }; }

CLOCK_MUX_SOURCES ?= $(addprefix $(ROOT)/rtl/,tae_sync.sv tae_clock_gate.sv tae_test_clock_mux.sv tae_clock_mux.sv)
RESET_SOURCES ?= $(addprefix $(ROOT)/,$(DESIGN_FILES))
MACRO_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

TESTS := clock_mux reset burst gray sram_clock ring_response ring_reset fifo_reset

.PHONY: all $(TESTS) clock_mux_gates check-tools

all:
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  if $(MAKE) --no-print-directory -f $(THIS_MAKEFILE) $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-tools:
	$(if $(SIM),,$(error no simulator: SIM is not set))
	$(if $(value simulate),,$(error no simulate command in tools/tools.mk))
	$(if $(FLOW_HOME),,$(error FLOW_HOME is not set))

$(CELLS): $(ROOT)/tests/kit_cells.py | check-tools
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/tests/kit_cells.py $@

# $(call run_test,NAME,TOP,SOURCES,PASS_LINE[,LINE]), where LINE must be in the log too
define run_test
	mkdir -p $(BUILD)/$(1)
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(3) $(CELLS) $(ROOT)/tests/$(1)/$(2).sv > $(BUILD)/$(1)/sources.f
	cd $(BUILD)/$(1) && $(call simulate,$(BUILD)/$(1)/sources.f,$(2),$(SEED)) > $(BUILD)/$(1)/run.log 2>&1; \
	  status=$$?; \
	  grep -v -i 'warning' $(BUILD)/$(1)/run.log | tail -n 12; \
	  test $$status -eq 0 && grep -q -x "$(4)" $(BUILD)/$(1)/run.log && ! grep -q -E "FAIL|ERROR" $(BUILD)/$(1)/run.log \
	    $(if $(5),&& grep -q -x "$(5)" $(BUILD)/$(1)/run.log) \
	    || { echo "$(1): FAILED (exit $$status, log $(BUILD)/$(1)/run.log)"; exit 1; }
	@echo "$(1): passed"
endef

clock_mux: check-tools $(CELLS)
	$(call run_test,clock_mux,tb_clock_mux,$(CLOCK_MUX_SOURCES),CLOCK MUX PASS)

# The same testbench on the mux's cells cut from the routed netlist, with the layout's delays at the
# slow corner. Reads whatever layout FLOW holds.
FLOW ?= $(ROOT)/build/flow
OPENROAD ?= openroad
GATES := $(BUILD)/clock_mux_gates

$(GATES)/final_ss.sdf: $(FLOW)/final.v $(FLOW)/final.spef $(ROOT)/tests/clock_mux/write_sdf.tcl | check-tools
	mkdir -p $(GATES)
	cd $(ROOT) && LAYOUT_NETLIST=$(FLOW)/final.v LAYOUT_SPEF=$(FLOW)/final.spef SDF_FILE=$@ \
	  $(OPENROAD) -no_init -exit tests/clock_mux/write_sdf.tcl > $(GATES)/write_sdf.log 2>&1 \
	  || { tail -n 20 $(GATES)/write_sdf.log; exit 1; }

$(GATES)/clock_mux_cut.v: $(GATES)/final_ss.sdf $(ROOT)/tests/clock_mux/cut_mux.py $(ROOT)/tests/kit_cells.py
	$(PYTHON) $(ROOT)/tests/clock_mux/cut_mux.py $(FLOW)/final.v --out $@ --cells $(GATES)/cut_cells.v \
	  --sdf $< --out-sdf $(GATES)/clock_mux_cut.sdf

clock_mux_gates: check-tools $(GATES)/clock_mux_cut.v
	printf '%s\n' +sdf=$(GATES)/clock_mux_cut.sdf $(GATES)/cut_cells.v $(GATES)/clock_mux_cut.v \
	  $(ROOT)/tests/clock_mux/tb_clock_mux.sv > $(GATES)/sources.f
	cd $(GATES) && $(call simulate,$(GATES)/sources.f,tb_clock_mux,$(SEED)) > $(GATES)/run.log 2>&1; \
	  status=$$?; grep -v -i 'warning' $(GATES)/run.log | tail -n 7; \
	  test $$status -eq 0 && grep -q -x "CLOCK MUX PASS" $(GATES)/run.log && ! grep -q -E "FAIL|ERROR" $(GATES)/run.log \
	    || { echo "clock_mux_gates: FAILED (exit $$status, log $(GATES)/run.log)"; exit 1; }
	@echo "clock_mux_gates: passed"

reset: check-tools $(CELLS)
	$(call run_test,reset,tb_reset,$(DEFINE_FLAGS) $(RESET_SOURCES) $(MACRO_MODELS),RESET PASS,unit count: design $(UNITS))

# The top-level testbench on the four-symbol burst of the case folder. At one butterfly unit
# (burst_1unit) capture must skip and count the symbols that find no free half, and at two
# (burst_2unit) every symbol is kept. The SRAM model writes whole words, as the macro does.
BENCH_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BURST_CASE ?= $(notdir $(patsubst %/,%,$(wildcard $(CASE_FOLDER)/burst_*unit/)))

burst: check-tools $(CELLS)
	mkdir -p $(BUILD)/burst
	@test $(words $(BURST_CASE)) -eq 1 \
	  || { echo "burst: $(CASES) holds $(words $(BURST_CASE)) burst cases ($(BURST_CASE)), not one"; exit 1; }
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(DEFINE_FLAGS) +test=burst +case=$(BURST_CASE) +cases=$(CASES) \
	  $(ROOT)/tests/unit/fft_fakeram.v $(CELLS) $(addprefix $(ROOT)/,$(DESIGN_FILES) $(BENCH_FILES)) $(UNIT_CHECK) \
	  $(ROOT)/tests/units/tb_units.sv > $(BUILD)/burst/sources.f
	cd $(ROOT) && $(call simulate,$(BUILD)/burst/sources.f,tb_units,$(SEED)) > $(BUILD)/burst/run.log 2>&1; \
	  status=$$?; grep '^unit count:' $(BUILD)/burst/run.log; grep -v '^unit count:' $(BUILD)/burst/run.log | tail -n 4; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(BUILD)/burst/run.log)" = "BENCH PASS" \
	    && $(call units_seen,$(BUILD)/burst/run.log) \
	  || { echo "burst: FAILED (exit $$status, log $(BUILD)/burst/run.log)"; exit 1; }
	@echo "burst: passed"

# The capture FIFO's Gray pointers watched at both sides of each synchronizer (tests/gray/tb_gray.sv)
# while the top-level testbench runs a case: the workload, a clock switch, and a core and a dfe reset
# in the middle of a symbol, which must each restart the pointers under the FIFO's hold at least
# once. GRAY_SOURCES replaces the design's files, for a planted fault.
GRAY_SOURCES ?= $(addprefix $(ROOT)/,$(DESIGN_FILES))
GRAY_RUNS ?= workload:0 clock_switch:0 core_reset:1 dfe_reset:1

gray: check-tools $(CELLS)
	mkdir -p $(BUILD)/gray
	@failed=0; \
	for run in $(GRAY_RUNS); do \
	  test_name=$${run%%:*}; restarts=$${run##*:}; \
	  printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(DEFINE_FLAGS) +test=$$test_name +cases=$(CASES) \
	    +gray_restarts=$$restarts $(ROOT)/tests/unit/fft_fakeram.v $(CELLS) $(GRAY_SOURCES) \
	    $(addprefix $(ROOT)/,$(BENCH_FILES)) $(UNIT_CHECK) $(ROOT)/tests/gray/tb_gray.sv > $(BUILD)/gray/$$test_name.f; \
	  log=$(BUILD)/gray/$$test_name.log; \
	  (cd $(ROOT) && $(call simulate,$(BUILD)/gray/$$test_name.f,tb_gray,$(SEED))) > $$log 2>&1; \
	  status=$$?; \
	  grep -m 3 'GRAY FAIL at' $$log; \
	  grep -E '^(unit count:|gray:|GRAY|BENCH)' $$log | sed "s/^/$$test_name: /"; \
	  if test $$status -eq 0 && grep -q -x 'BENCH PASS' $$log && grep -q -x 'GRAY PASS' $$log \
	    && ! grep -q -E 'GRAY FAIL|BENCH FAIL' $$log && $(call units_seen,$$log); then \
	    echo "gray: $$test_name passed"; \
	  else \
	    echo "gray: $$test_name FAILED (exit $$status, log $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "GRAY POINTERS FAIL: $$failed runs"; exit 1; }
	@echo "gray: passed"

# Every SRAM macro's clock pin watched against its pin_enable (tests/sram_clock/tb_sram_clock.sv)
# while the top-level testbench runs a case. A run is a test name, then after a colon the scenarios
# that it must contain besides the traffic ones: switch (a core clock switch in traffic) and reset
# (a core reset in traffic). SRAM_CLOCK_SOURCES replaces the design's files, for a planted fault.
SRAM_CLOCK_SOURCES ?= $(addprefix $(ROOT)/,$(DESIGN_FILES))
SRAM_CLOCK_RUNS ?= workload clock_switch:switch core_reset:reset mode_b early_path

sram_clock: check-tools $(CELLS)
	mkdir -p $(BUILD)/sram_clock
	@failed=0; \
	for run in $(SRAM_CLOCK_RUNS); do \
	  test_name=$${run%%:*}; expect=; \
	  case $$run in *:*) expect=+sram_clock_expect=$${run#*:} ;; esac; \
	  printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDE)) $(DEFINE_FLAGS) +test=$$test_name +cases=$(CASES) $$expect \
	    $(ROOT)/tests/unit/fft_fakeram.v $(CELLS) $(SRAM_CLOCK_SOURCES) $(addprefix $(ROOT)/,$(BENCH_FILES)) \
	    $(UNIT_CHECK) $(ROOT)/tests/sram_clock/tb_sram_clock.sv > $(BUILD)/sram_clock/$$test_name.f; \
	  log=$(BUILD)/sram_clock/$$test_name.log; \
	  start=$$(date +%s); \
	  (cd $(ROOT) && $(call simulate,$(BUILD)/sram_clock/$$test_name.f,tb_sram_clock,$(SEED))) > $$log 2>&1; \
	  status=$$?; \
	  grep -m 6 'SRAM CLOCK FAIL at' $$log; \
	  grep -E '^(unit count:|sram_clock:|SRAM CLOCK PASS|SRAM CLOCK FAIL:|BENCH)' $$log | sed "s/^/$$test_name: /"; \
	  if test $$status -eq 0 && grep -q -x 'BENCH PASS' $$log && grep -q -x 'SRAM CLOCK PASS' $$log \
	    && ! grep -q -E 'SRAM CLOCK FAIL|BENCH FAIL' $$log && $(call units_seen,$$log); then \
	    echo "sram_clock: $$test_name passed ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "sram_clock: $$test_name FAILED (exit $$status, log $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "SRAM CLOCK FAIL: $$failed runs"; exit 1; }
	@echo "sram_clock: passed"

# A read of IDENTITY over the ring with a core reset of the minimum width swept across the
# acknowledge's crossing (tests/ring_response/tb_ring_response.sv). RING_RESPONSE_SOURCES replaces
# the design's files, for the RTL before a mend.
RING_RESPONSE_SOURCES ?= $(addprefix $(ROOT)/rtl/,tae_sync.sv tae_reset_sync.sv tae_ring_node.sv tae_registers.sv)

ring_response: check-tools $(CELLS)
	$(call run_test,ring_response,tb_ring_response,+incdir+$(ROOT)/tests/ring_response $(RING_RESPONSE_SOURCES),RING RESPONSE PASS)

# A write of SEQUENCE over the ring, consumed at each ring edge after the second of two core resets
# of the minimum width 70 to 120 ns apart, then read back (tests/ring_reset/tb_ring_reset.sv), on the
# node and registers of tests/ring_response/ring_pair.svh.
# RING_RESET_SOURCES replaces the design's files, for the RTL before a mend.
RING_RESET_SOURCES ?= $(addprefix $(ROOT)/rtl/,tae_sync.sv tae_reset_sync.sv tae_ring_node.sv tae_registers.sv)

ring_reset: check-tools $(CELLS)
	$(call run_test,ring_reset,tb_ring_reset,+incdir+$(ROOT)/tests/ring_response $(RING_RESET_SOURCES),RING RESET PASS)

# Capture alone under two core resets of the minimum width, the second 20 to 120 ns after the first,
# with a sample on every dfe_clk edge (tests/fifo_reset/tb_fifo_reset.sv). It reuses the Gray pointer
# monitor of tests/gray. FIFO_RESET_SOURCES replaces the design's files, for the RTL before a mend.
FIFO_RESET_SOURCES ?= $(addprefix $(ROOT)/rtl/,tae_sync.sv tae_reset_sync.sv tae_capture.sv)

fifo_reset: check-tools $(CELLS)
	$(call run_test,fifo_reset,tb_fifo_reset,+incdir+$(ROOT)/tests/gray $(FIFO_RESET_SOURCES),FIFO RESET PASS)
