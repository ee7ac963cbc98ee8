# astoria_tae: sources to the routed database and GDS, hand-off views, checks and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
PYTHON ?= python3
SIGNOFF ?= signoff

# The level: astoria_tae, or its derivative astoria_tae_u2 at two butterfly units (make
# LEVEL=astoria_tae_u2 ...). Each level has its design file, its sign-off configuration and a build
# folder of its own. The derivative's design file defines BUTTERFLY_UNITS, and synthesis, the
# flow's stamps, equivalence and every simulation take the defines from there.
LEVELS := astoria_tae astoria_tae_u2
LEVEL ?= astoria_tae
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL '$(LEVEL)' is none of $(LEVELS))
endif
ifeq ($(LEVEL),astoria_tae)
DESIGN_JSON := design.json
BUILD := build
else
DESIGN_JSON := designs/$(LEVEL).json
BUILD := build/$(LEVEL)
endif
CONFIG := signoff/$(LEVEL).toml
DEFINES := $(shell $(PYTHON) scripts/design_defines.py $(DESIGN_JSON))
ifeq ($(.SHELLSTATUS),1)
$(error cannot read the defines of $(DESIGN_JSON))
endif
export FLOW_LEVEL := $(LEVEL)

-include tools/tools.mk

.PHONY: all model-check cases unit bench coverage mutants mutant-proofs early signoff clean

all: gds handoff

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

# proofs that the mutants which no test catches change no output (tests/mutants)
# The derivative adds the proofs of the mutants drawn only at two units (tests/mutants/u2).
MUTANT_PATCHES ?= $(sort $(wildcard tests/mutants/*.patch)) \
  $(if $(filter astoria_tae_u2,$(LEVEL)),$(sort $(wildcard tests/mutants/u2/*.patch)))

mutant-proofs:
	@status=0; for patch in $(MUTANT_PATCHES); do \
	  ( $(call mutant_equivalence,$$patch,$(BUILD)/mutant_proofs/$$(basename $$patch .patch),$(filter %.sv,$(FLOW_RTL)),rtl,,$(DEFINES)) ) \
	    || status=1; \
	done; exit $$status

# line and branch coverage of the bench, checked in CI from the RTL freeze on
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

early:
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/4_place.def --out $(BUILD)/signoff/early

# the whole sign-off from sources, both levels: their flows to GDS side by side, then for each level
# the command and the project's own checks on its layout. Every part runs even where an earlier one
# fails, and the target fails if any did. SIGNOFF_ARGS passes options to the command, such as
# --record or --release. The sign-off runs go one at a time, each with the cores that its level's
# memory allows.
SIGNOFF_JOBS_astoria_tae ?= 10
SIGNOFF_JOBS_astoria_tae_u2 ?= 6

.PHONY: signoff-level $(addprefix signoff-flow-,$(LEVELS))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory --jobs=2 $(addprefix signoff-flow-,$(LEVELS)) || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; \
	exit $$status

$(addprefix signoff-flow-,$(LEVELS)): signoff-flow-%:
	$(MAKE) --no-print-directory LEVEL=$* gds

signoff-level:
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS_$(LEVEL)) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	exit $$status

# the project's checks of the routed layout, which read what the flow has written
.PHONY: layout-checks
layout-checks:
	@status=0; \
	for part in check-route scan-test check-floorplan-route clock-report-route path-classes; do \
	  $(MAKE) --no-print-directory $$part || status=1; \
	done; \
	$(MAKE) --no-print-directory gray-report vt-share equivalence LAYOUT_DB=$(FLOW)/final.odb || status=1; \
	$(MAKE) --no-print-directory -f tests/Makefile $(TESTS_LEVEL) || status=1; \
	exit $$status

# The project's own simulations read the level's design file and write below its build folder.
TESTS_LEVEL = DESIGN_JSON=$(ROOT)/$(DESIGN_JSON) TESTS_BUILD=$(abspath $(BUILD))/tests FLOW=$(abspath $(FLOW))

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
OPENROAD ?= openroad
CONVERT ?= convert
export FLOW_RESULTS := $(FLOW)
export FLOW_SDC

.PHONY: synth floorplan grid place flow check-floorplan check-floorplan-route placed-image FORCE

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
grid: $(FLOW)/3_grid.odb
place: $(FLOW)/4_place.odb
flow: place check-floorplan

$(FLOW)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(FLOW_SDC) $(DEFINES)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/stamps/synth.sha: $(FLOW_RTL) $(FLOW_CONSTRAINTS) tools/synth.tcl flow/settings.tcl
$(FLOW)/stamps/floorplan.sha: $(FLOW)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON)
$(FLOW)/stamps/grid.sha: $(FLOW)/2_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON)
$(FLOW)/stamps/place.sha: $(FLOW)/3_grid.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/spares.tcl $(FLOW_CONSTRAINTS) $(FLOW_COMMON)

$(FLOW)/1_synth.v: $(FLOW)/stamps/synth.sha
	@test -n "$(FLOW_SDC)" || { echo "no constraints for $(FLOW_MODES) in $(FLOW_SDC_DIR)"; exit 1; }
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	rm -f $(FLOW)/reports/synth_*
	printf '%s\n' $(filter %.sv,$(FLOW_RTL)) > $(FLOW)/rtl.f
	$(call synthesize,$(FLOW)/rtl.f,$(firstword $(FLOW_SDC_FILES)),$@,$(FLOW)/reports,$(DEFINES),$(FLOW)/logs/1_synth.log)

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
	$(call check_floorplan,$(FLOW)/4_place.def,$(FLOW)/logs/check_floorplan.log)

check-floorplan-route: $(FLOW)/final.odb
	$(call check_floorplan,$(FLOW)/final.def,$(FLOW)/logs/check_floorplan_route.log)

# $(call check_floorplan,DEF,LOG)
define check_floorplan
	FLOORPLAN_DEF=$(1) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(2) 2>&1; \
	  status=$$?; grep '^check_floorplan' $(2) || tail -n 20 $(2); exit $$status
endef

# Each level's pictures carry its name after astoria_tae's (routed_u2.png).
IMAGE_SUFFIX := $(patsubst astoria_tae%,%,$(LEVEL))

# The layout is drawn large enough for every cell to show, then scaled down, which keeps the
# picture small.
placed-image: $(FLOW)/4_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW)/4_place.def LAYOUT_IMAGE=$(FLOW)/placed_full.png \
	  $(OPENROAD) -no_init -exit scripts/placed_image.tcl > $(FLOW)/logs/placed_image.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/placed_image.log; exit 1; }
	$(CONVERT) $(FLOW)/placed_full.png -resize 800x -colors 64 doc/images/placed$(IMAGE_SUFFIX).png

# checks of the latest layout
# LAYOUT_DB is the database of the last stage that the flow has written, and LAYOUT_DEF the DEF
# written beside it. The checks read what is there and do not run the flow.
LAYOUT_DB ?= $(lastword $(wildcard $(FLOW)/4_place.odb $(FLOW)/5_cts.odb $(FLOW)/final.odb))
LAYOUT_DEF ?= $(LAYOUT_DB:.odb=.def)
LAYOUT_SPEF ?= $(wildcard $(LAYOUT_DB:.odb=.spef))
LAYOUT_CLOCK_TREE ?= $(if $(filter %/4_place.odb,$(LAYOUT_DB)),0,1)
REPORTS := $(BUILD)/reports
CROSSING_MODES ?= mode_a mode_b shift
CROSSING_CORNERS ?= SS FF
SLVT_LIMIT ?= 32

.PHONY: equivalence equivalence-synth gray-report vt-share

equivalence:
	@$(call equivalence,$(LAYOUT_DB),$(FLOW)/1_synth_stages,$(BUILD)/equivalence/$(basename $(notdir $(LAYOUT_DB))),$(filter %.sv,$(FLOW_RTL)),rtl,,$(DEFINES))

equivalence-synth:
	@$(call equivalence,$(FLOW)/1_synth.v,$(FLOW)/1_synth_stages,$(BUILD)/equivalence/1_synth,$(filter %.sv,$(FLOW_RTL)),rtl,,$(DEFINES))

# The modes of one corner run side by side, each session on 4 threads.
gray-report:
	@mkdir -p $(REPORTS)
	@status=0; for corner in $(CROSSING_CORNERS); do \
	  sessions=; \
	  for mode in $(CROSSING_MODES); do \
	    LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) CLOCK_TREE_BUILT=$(LAYOUT_CLOCK_TREE) CROSSING_MODE=$$mode \
	      CROSSING_CORNER=$$corner REPORT_DIR=$(REPORTS) $(OPENROAD) -no_init -exit scripts/gray_report.tcl \
	      > $(REPORTS)/gray_$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || status=1; done; \
	  for mode in $(CROSSING_MODES); do \
	    grep '^gray_report' $(REPORTS)/gray_$${mode}_$$corner.log || tail -n 20 $(REPORTS)/gray_$${mode}_$$corner.log; \
	  done; \
	done; exit $$status

vt-share:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/vt_share.py $(LAYOUT_DEF) --limit $(SLVT_LIMIT) --report $(REPORTS)/vt_share_$(basename $(notdir $(LAYOUT_DEF))).txt

# stages after placement
# The clock tree and routing stages read the shift constraints too, so that scan_clk's tree is
# balanced with the three roots and shift hold is repaired with the functional modes.
POST_SDC := $(FLOW_SDC) $(if $(filter shift,$(FLOW_MODES)),,$(if $(wildcard $(FLOW_SDC_DIR)/shift.sdc),shift=$(FLOW_SDC_DIR)/shift.sdc))
POST_SDC_FILES := $(foreach entry,$(POST_SDC),$(lastword $(subst =, ,$(entry))))
POST_COMMON := $(FLOW_COMMON) flow/timing_corners.tcl
CLOCK_CORNERS ?= SS TT FF
CLOCK_MODES ?= mode_a mode_b
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts route repair gds routed-image clock-report-cts clock-report-route scan-test

cts: $(FLOW)/5_cts.odb
route: $(FLOW)/6_route.odb
repair: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

$(FLOW)/stamps/cts.sha: $(FLOW)/4_place.odb flow/cts.tcl flow/decaps.tcl flow/scan_reorder.tcl flow/scan_chains.tcl $(FLOW_CONSTRAINTS) $(POST_SDC_FILES) $(POST_COMMON)
$(FLOW)/stamps/route.sha: $(FLOW)/5_cts.odb flow/route.tcl $(FLOW_CONSTRAINTS) $(POST_SDC_FILES) $(POST_COMMON)
$(FLOW)/stamps/eco.sha: $(FLOW)/6_route.odb flow/eco.tcl $(ROUTED_REPAIR_SCRIPT) $(FLOW_CONSTRAINTS) \
  $(POST_SDC_FILES) $(POST_COMMON)
$(FLOW)/stamps/gds.sha: $(FLOW)/final.def flow/merge_gds.py

$(FLOW)/5_cts.odb: $(FLOW)/stamps/cts.sha
	rm -f $(FLOW)/reports/5_*
	FLOW_SDC='$(POST_SDC)' $(call layout_step,flow/cts.tcl,$(FLOW)/logs/5_cts.log)

$(FLOW)/6_route.odb: $(FLOW)/stamps/route.sha
	rm -f $(FLOW)/reports/6_*
	FLOW_SDC='$(POST_SDC)' $(call layout_step,flow/route.tcl,$(FLOW)/logs/6_route.log)
	@cat $(FLOW)/reports/6_route_summary.txt $(FLOW)/reports/6_route_timing.txt

# the repair stage: timing repair of the routed database on extracted wires
$(FLOW)/final.odb: $(FLOW)/stamps/eco.sha
	rm -f $(FLOW)/reports/7_*
	FLOW_SDC='$(POST_SDC)' $(call layout_step,flow/eco.tcl,$(FLOW)/logs/7_eco.log)
	@cat $(FLOW)/reports/7_eco_summary.txt $(FLOW)/reports/7_eco_timing.txt

$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb ;

$(FLOW)/final.gds: $(FLOW)/stamps/gds.sha
	$(KLAYOUT_PYTHON) flow/merge_gds.py $(FLOW)/final.def $@ > $(FLOW)/logs/8_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/8_gds.log; exit 1; }
	@tail -n 1 $(FLOW)/logs/8_gds.log

# hand-off views: GDS, routed database, netlists, SPEF, LEF abstract, each mode's constraints in one
# file, a timing view of each mode at SS, TT and FF written one session a corner, timing and IR
# reports, and the pin table, which also goes into the integration notes
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES = $(foreach entry,$(POST_SDC),$(firstword $(subst =, ,$(entry))))
HANDOFF_THREADS ?= 4
HANDOFF_SOURCE = $(FLOW)

.PHONY: handoff
handoff: $(HANDOFF_SOURCE)/final.gds $(HANDOFF_SOURCE)/final.v
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_RESULTS=$(HANDOFF_SOURCE) FLOW_SDC='$(POST_SDC)' HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) $(call layout_step,flow/handoff.tcl,$(HANDOFF_WORK)/handoff_$$corner.log); \
	done
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF)/astoria_tae.gds
	cp $(HANDOFF_SOURCE)/final.def $(HANDOFF)/astoria_tae.def
	cp $(HANDOFF_SOURCE)/final.odb $(HANDOFF)/astoria_tae.odb
	cp $(HANDOFF_SOURCE)/final.spef $(HANDOFF)/astoria_tae.spef
	for mode in $(HANDOFF_MODES); do \
	  $(PYTHON) scripts/flatten_sdc.py constraints/$$mode.sdc --written $(HANDOFF_WORK)/$${mode}_SS.sdc \
	    -o $(HANDOFF)/astoria_tae_$$mode.sdc || exit 1; \
	done
	$(PYTHON) scripts/check_sdc.py --netlist $(HANDOFF)/astoria_tae.v \
	  --libs "$$(echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)" $(HANDOFF)/astoria_tae_*.sdc
	$(KLAYOUT_PYTHON) scripts/check_abstract.py $(HANDOFF)/astoria_tae.lef $(HANDOFF)/astoria_tae.def \
	  $(HANDOFF)/astoria_tae.gds
	$(PYTHON) scripts/pin_table.py $(HANDOFF)/astoria_tae.def $(addprefix $(HANDOFF_WORK)/,$(addsuffix _SS.sdc,$(HANDOFF_MODES))) \
	  --csv $(HANDOFF)/pin_order.csv --doc doc/integration.rst --level $(LEVEL)
	for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $(HANDOFF_WORK)/$${net}_voltage.csv --net $$net --convert $(CONVERT) \
	    --image $(HANDOFF)/reports/ir_$$net.png >> $(HANDOFF)/reports/ir_$$net.txt || exit 1; \
	done
	if [ -n '$(DEFINES)' ]; then \
	  printf '%s\n' '' 'These are the views of $(LEVEL), built with $(DEFINES) from $(DESIGN_JSON).' \
	    'The cell keeps the name astoria_tae, so a top level holds either these views or those of' \
	    'another level, never both.' >> $(HANDOFF)/README.txt; \
	fi
	@cat $(HANDOFF)/reports/ir_*.txt | grep -i 'worstcase ir drop\|percentage\|^ir_map'
	@ls $(HANDOFF) $(HANDOFF)/reports

# The pins of this level's hand-off against another level's pin table, by default astoria_tae's: the
# same pins on each edge and layer in the same order, direction and size, and the shift of each.
REFERENCE_PINS ?= build/handoff/pin_order.csv

.PHONY: pin-offsets
pin-offsets:
	$(PYTHON) scripts/pin_table.py $(HANDOFF)/astoria_tae.def $(addprefix $(HANDOFF_WORK)/,$(addsuffix _SS.sdc,$(HANDOFF_MODES))) \
	  --csv $(HANDOFF_WORK)/pin_order.csv --reference $(REFERENCE_PINS)

# The hand-off abstract is a drop-in for an earlier release's when its size and pins are the same.
# REFERENCE_LEF names that release's abstract, which its own make handoff writes.
.PHONY: dropin
dropin:
	@test -n "$(REFERENCE_LEF)" || { echo "dropin: REFERENCE_LEF names no abstract"; exit 1; }
	$(PYTHON) scripts/compare_lef_pins.py $(REFERENCE_LEF) $(HANDOFF)/astoria_tae.lef

# the routed layout with its wires hidden, so that the macros, the cell band and the pins show,
# drawn over exactly the die, with each signal pin marked by a bar from its edge
CLOCK_PORTS := clk_hi clk_lo dfe_clk ring_clk scan_clk
routed-image: $(FLOW)/final.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW)/final.def LAYOUT_IMAGE=$(FLOW)/routed_full.png LAYOUT_NETS=0 \
	  LAYOUT_DIE=1 $(OPENROAD) -no_init -exit scripts/placed_image.tcl > $(FLOW)/logs/routed_image.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/routed_image.log; exit 1; }
	$(PYTHON) scripts/pin_overlay.py $(FLOW)/final.def $(FLOW)/routed_full.png --convert $(CONVERT) \
	  $(addprefix --clock ,$(CLOCK_PORTS))
	$(CONVERT) $(FLOW)/routed_full.png -resize 800x -colors 64 doc/images/routed$(IMAGE_SUFFIX).png

# Clock reports, one session a corner. A report counts only with a section for every mode and a
# passing result; one that misses stays beside the target as .new.
clock-report-cts: $(foreach corner,$(CLOCK_CORNERS),$(FLOW)/reports/clock_5_cts_$(corner).txt)
clock-report-route: $(foreach corner,$(CLOCK_CORNERS),$(FLOW)/reports/clock_final_$(corner).txt)

# $(call clock_report,STAGE,CORNER)
define clock_report
	rm -f $@ $@.new
	FLOW_SDC='$(POST_SDC)' CLOCK_STAGE=$(1) CLOCK_CORNER=$(2) CLOCK_REPORT=$@.new CLOCK_MODES='$(CLOCK_MODES)' \
	  $(call layout_step,scripts/clock_report.tcl,$(FLOW)/logs/clock_$(1)_$(2).log)
	@for mode in $(CLOCK_MODES); do \
	  grep -q "^section $$mode $(2) " $@.new || { echo "clock report: no section for $$mode at $(2)"; exit 1; }; \
	done
	@grep -q '^result: pass$$' $@.new || { echo "clock report: no passing result in $@.new"; exit 1; }
	@mv $@.new $@ && cat $@
endef

$(FLOW)/reports/clock_5_cts_%.txt: $(FLOW)/5_cts.odb scripts/clock_report.tcl
	$(call clock_report,5_cts,$*)

$(FLOW)/reports/clock_final_%.txt: $(FLOW)/final.odb scripts/clock_report.tcl
	$(call clock_report,final,$*)

# worst setup paths at SS and hold paths at FF of each mode on the extracted route, by path class
.PHONY: path-classes
path-classes: $(FLOW)/reports/path_classes_SS.txt $(FLOW)/reports/path_classes_FF.txt

$(FLOW)/reports/path_classes_%.txt: $(FLOW)/final.odb scripts/path_classes.tcl
	FLOW_SDC='$(POST_SDC)' PATH_CORNER=$* PATH_REPORT=$@ \
	  $(call layout_step,scripts/path_classes.tcl,$(FLOW)/logs/path_classes_$*.log)
	@cat $@

scan-test: $(FLOW)/final.v
	$(MAKE) --no-print-directory -f tests/scan/Makefile FLOW=$(abspath $(FLOW)) BUILD=$(abspath $(BUILD))/tests/scan

clean:
	rm -rf $(BUILD)/*

# metal-only ECOs on the routed database
include eco/eco.mk

# continuous integration, the README's test command
# make ci runs the parts listed in ci.mk side by side. The flow runs through routing and the GDS,
# and the routed check fails on overflow, router violations or negative slack that the pending
# list does not give. The crossing, threshold-voltage and equivalence checks read the routed
# database.
.PHONY: unit simulations check-route bad-inputs

# the block simulations alone, for a level whose units are tested by astoria_tae's unit part
simulations:
	$(MAKE) --no-print-directory -f tests/Makefile $(TESTS_LEVEL)

unit:
	$(MAKE) --no-print-directory -f tests/Makefile $(TESTS_LEVEL)
	UNITS="1 2 3" scripts/run_unit_fft.sh
	$(PYTHON) tests/unit/correlator_test.py
	$(PYTHON) tests/unit/detector_test.py
	$(PYTHON) tests/unit/fraction_test.py
	$(PYTHON) tests/unit/sequencer_test.py
	$(PYTHON) tests/census/test_census.py

# each of the project's own checks once on an input with a planted fault; reads the routed layout
bad-inputs: $(FLOW)/final.odb
	FLOW=$(FLOW) PYTHON=$(PYTHON) OPENROAD=$(OPENROAD) tests/bad_inputs.sh

check-route: $(FLOW)/final.odb
	$(PYTHON) scripts/check_route.py --summary $(FLOW)/reports/7_eco_summary.txt \
	  --timing $(FLOW)/reports/7_eco_timing.txt --pending tb/pending

include ci.mk

# placement trial at a top level
include integration/trial/trial.mk
