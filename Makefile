# astoria_tae: sources to placed database, checks and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/astoria_tae.toml

-include tools/tools.mk

.PHONY: all model-check cases unit bench mutants early signoff clean

all: flow

# reference model and cases
model-check:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.make_cases

# sign-off groups while working; each run gets its own folder
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

early:
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/4_place.def --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(CONFIG)

# physical flow
# Each stage has a stamp that holds the hashes of its inputs and is rewritten only when they
# change, so a stage runs again only when the content of its inputs has changed.
FLOW := $(BUILD)/flow
FLOW_SDC_DIR ?= constraints
FLOW_MODES ?= mode_a mode_b
FLOW_SDC := $(foreach mode,$(FLOW_MODES),$(if $(wildcard $(FLOW_SDC_DIR)/$(mode).sdc),$(mode)=$(FLOW_SDC_DIR)/$(mode).sdc))
FLOW_SDC_FILES := $(foreach entry,$(FLOW_SDC),$(lastword $(subst =, ,$(entry))))
FLOW_CONSTRAINTS := $(sort $(FLOW_SDC_FILES) $(wildcard $(FLOW_SDC_DIR)/*.tcl))
FLOW_RTL := $(sort $(wildcard rtl/*.sv rtl/*.svh))
FLOW_COMMON := flow/settings.tcl flow/load.tcl
BUTTERFLY_UNITS ?= 1
OPENROAD ?= openroad
CONVERT ?= convert
export FLOW_RESULTS := $(FLOW)
export FLOW_SDC

.PHONY: synth floorplan grid place flow check-floorplan placed-image FORCE

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
grid: $(FLOW)/3_grid.odb
place: $(FLOW)/4_place.odb
flow: place check-floorplan

$(FLOW)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(FLOW_SDC) BUTTERFLY_UNITS=$(BUTTERFLY_UNITS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/stamps/synth.sha: $(FLOW_RTL) $(FLOW_CONSTRAINTS) tools/synth.tcl flow/settings.tcl
$(FLOW)/stamps/floorplan.sha: $(FLOW)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON)
$(FLOW)/stamps/grid.sha: $(FLOW)/2_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON)
$(FLOW)/stamps/place.sha: $(FLOW)/3_grid.odb flow/place.tcl $(FLOW_CONSTRAINTS) $(FLOW_COMMON)

$(FLOW)/1_synth.v: $(FLOW)/stamps/synth.sha
	@test -n "$(FLOW_SDC)" || { echo "no constraints for $(FLOW_MODES) in $(FLOW_SDC_DIR)"; exit 1; }
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	rm -f $(FLOW)/reports/synth_*
	printf '%s\n' $(filter %.sv,$(FLOW_RTL)) > $(FLOW)/rtl.f
	$(call synthesize,$(FLOW)/rtl.f,$(firstword $(FLOW_SDC_FILES)),$@,$(FLOW)/reports,BUTTERFLY_UNITS $(BUTTERFLY_UNITS),$(FLOW)/logs/1_synth.log)

$(FLOW)/2_floorplan.odb: $(FLOW)/stamps/floorplan.sha
	rm -f $(FLOW)/reports/2_*
	$(call layout_step,flow/floorplan.tcl,$(FLOW)/logs/2_floorplan.log)

$(FLOW)/3_grid.odb: $(FLOW)/stamps/grid.sha
	rm -f $(FLOW)/reports/3_*
	$(call layout_step,flow/power_grid.tcl,$(FLOW)/logs/3_grid.log)

$(FLOW)/4_place.odb: $(FLOW)/stamps/place.sha
	rm -f $(FLOW)/reports/4_*
	$(call layout_step,flow/place.tcl,$(FLOW)/logs/4_place.log)

check-floorplan: $(FLOW)/4_place.odb
	FLOORPLAN_DEF=$(FLOW)/4_place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check_floorplan' $(FLOW)/logs/check_floorplan.log || tail -n 20 $(FLOW)/logs/check_floorplan.log; exit $$status

# The layout is drawn large enough for every cell to show, then scaled down, which keeps the
# picture small.
placed-image: $(FLOW)/4_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW)/4_place.def LAYOUT_IMAGE=$(FLOW)/placed_full.png \
	  $(OPENROAD) -no_init -exit scripts/placed_image.tcl > $(FLOW)/logs/placed_image.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/placed_image.log; exit 1; }
	$(CONVERT) $(FLOW)/placed_full.png -resize 800x -colors 64 doc/images/placed.png

clean:
	rm -rf $(BUILD)/*
