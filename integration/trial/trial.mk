# placement trial of the block at a top level, from the hand-off views in HANDOFF

HANDOFF ?= $(BUILD)/handoff
TRIAL := $(BUILD)/trial
TRIAL_MODES := mode_a mode_b shift
TRIAL_CORNERS ?= SS
TRIAL_DIR := integration/trial
TRIAL_LIBS = $(shell echo 'source flow/settings.tcl; puts [corner_libs SS]' | tclsh)
TRIAL_GDS ?= $(firstword $(wildcard $(HANDOFF)/astoria_tae.gds $(HANDOFF)/final.gds))
TRIAL_DEF ?= $(firstword $(wildcard $(HANDOFF)/astoria_tae.def $(HANDOFF)/final.def))
TRIAL_NETLIST ?= $(firstword $(wildcard $(HANDOFF)/astoria_tae.v $(HANDOFF)/final.v))
TRIAL_SPEF ?= $(firstword $(wildcard $(HANDOFF)/astoria_tae_SS.spef $(HANDOFF)/astoria_tae.spef $(HANDOFF)/final.spef))
export TRIAL_RESULTS := $(TRIAL)
export TRIAL_VIEWS := $(HANDOFF)

.PHONY: trial trial-views trial-check trial-timing trial-image

# Every part runs even where an earlier one fails, and the target fails if any did.
trial:
	@status=0; \
	for part in trial-views trial-check trial-timing trial-image; do \
	  $(MAKE) --no-print-directory $$part || status=1; \
	done; exit $$status

$(TRIAL)/sdc/astoria_top_trial_%.sdc: $(HANDOFF)/astoria_tae_%.sdc $(TRIAL_DIR)/block_sdc.tcl $(TRIAL_DIR)/top_sdc.py
	@mkdir -p $(@D) $(TRIAL)/logs
	TRIAL_NETLIST=$(TRIAL_NETLIST) TRIAL_BLOCK_SDC=$< TRIAL_WRITTEN_SDC=$(@D)/astoria_tae_$*.sdc \
	  $(call layout_step,$(TRIAL_DIR)/block_sdc.tcl,$(TRIAL)/logs/block_sdc_$*.log)
	$(PYTHON) $(TRIAL_DIR)/top_sdc.py $(@D)/astoria_tae_$*.sdc $@

$(TRIAL)/1_synth.v: $(TRIAL_DIR)/astoria_top_trial.v $(TRIAL)/sdc/astoria_top_trial_mode_a.sdc $(HANDOFF)/astoria_tae_mode_a_SS.lib
	@mkdir -p $(TRIAL)/logs $(TRIAL)/reports
	$(call synthesize_top,astoria_top_trial,$<,$(TRIAL_LIBS) $(HANDOFF)/astoria_tae_mode_a_SS.lib,$(TRIAL)/sdc/astoria_top_trial_mode_a.sdc,$@,$(TRIAL)/logs/1_synth.log)

$(TRIAL)/2_floorplan.odb: $(TRIAL)/1_synth.v $(TRIAL_DIR)/floorplan.tcl $(TRIAL_DIR)/power_grid.tcl $(TRIAL_DIR)/load.tcl $(HANDOFF)/astoria_tae.lef
	$(call layout_step,$(TRIAL_DIR)/floorplan.tcl,$(TRIAL)/logs/2_floorplan.log)

$(TRIAL)/3_place.odb: $(TRIAL)/2_floorplan.odb $(TRIAL_DIR)/place.tcl
	$(call layout_step,$(TRIAL_DIR)/place.tcl,$(TRIAL)/logs/3_place.log)

# Clock trees and repair in mode_a and mode_b, then hold repair in shift in a session of its own,
# where scan_clk, which the functional modes do not define, gets its tree.
TRIAL_TREES_shift := scan_clk

$(TRIAL)/4_cts.odb: $(TRIAL)/3_place.odb $(TRIAL_DIR)/cts.tcl $(TRIAL)/sdc/astoria_top_trial_mode_a.sdc \
  $(TRIAL)/sdc/astoria_top_trial_mode_b.sdc
	$(call layout_step,$(TRIAL_DIR)/cts.tcl,$(TRIAL)/logs/4_cts.log)

$(TRIAL)/4_hold_shift.odb: $(TRIAL)/4_cts.odb
$(TRIAL)/4_hold_%.odb: $(TRIAL_DIR)/hold.tcl $(TRIAL)/sdc/astoria_top_trial_%.sdc
	TRIAL_MODE=$* TRIAL_INPUT=$(filter %.odb,$^) TRIAL_OUTPUT=$@ TRIAL_TREES='$(TRIAL_TREES_$*)' \
	  $(call layout_step,$(TRIAL_DIR)/hold.tcl,$(TRIAL)/logs/4_hold_$*.log)

$(TRIAL)/4_hold.odb: $(TRIAL)/4_hold_shift.odb
	cp $< $@

# every mode's constraints are named here, so that make keeps them for the timing sessions
$(TRIAL)/4_route.odb: $(TRIAL)/4_hold.odb $(TRIAL_DIR)/route.tcl $(foreach mode,$(TRIAL_MODES),$(TRIAL)/sdc/astoria_top_trial_$(mode).sdc)
	$(call layout_step,$(TRIAL_DIR)/route.tcl,$(TRIAL)/logs/4_route.log)
	@cat $(TRIAL)/reports/route.txt

$(TRIAL)/4_route.def $(TRIAL)/4_route.spef: $(TRIAL)/4_route.odb ;

# LEF against GDS
trial-views:
	@mkdir -p $(TRIAL)/reports
	$(KLAYOUT_PYTHON) $(TRIAL_DIR)/compare_views.py $(HANDOFF)/astoria_tae.lef $(TRIAL_GDS) --report $(TRIAL)/reports/views.txt

# every signal pin of the block reached and every supply pin under the top grid
trial-check: $(TRIAL)/4_route.def $(TRIAL_DIR)/check_block.tcl
	@cat $(TRIAL)/reports/route.txt; awk '$$NF != 0 { failed = 1 } END { exit failed }' $(TRIAL)/reports/route.txt; \
	  routed=$$?; TRIAL_DEF=$(TRIAL)/4_route.def $(OPENROAD) -no_init -exit $(TRIAL_DIR)/check_block.tcl > $(TRIAL)/logs/check_block.log 2>&1; \
	  status=$$?; grep '^check_block' $(TRIAL)/logs/check_block.log | tee $(TRIAL)/reports/check_block.txt \
	  || tail -n 20 $(TRIAL)/logs/check_block.log; exit $$(( status || routed ))

# port groups at the top against the block's own timing of the same budgets
# The top is timed in a session for each mode and corner, since every mode has a timing view of
# its own for the same block.
trial-timing: $(foreach corner,$(TRIAL_CORNERS),$(TRIAL)/reports/top_ports_$(corner).tsv $(TRIAL)/reports/block_ports_$(corner).tsv)
	@status=0; $(PYTHON) $(TRIAL_DIR)/compare_slack.py \
	  $(foreach corner,$(TRIAL_CORNERS),--corner $(corner) $(TRIAL)/reports/top_ports_$(corner).tsv $(TRIAL)/reports/block_ports_$(corner).tsv) \
	  > $(TRIAL)/reports/slack.txt || status=1; cat $(TRIAL)/reports/slack.txt; exit $$status

.SECONDARY: $(foreach corner,$(TRIAL_CORNERS),$(foreach mode,$(TRIAL_MODES),$(TRIAL)/reports/top_mode_$(corner)_$(mode).tsv))

$(TRIAL)/reports/top_ports_%.tsv: $(foreach mode,$(TRIAL_MODES),$(TRIAL)/reports/top_mode_%_$(mode).tsv)
	cat $^ > $@

$(TRIAL)/reports/top_mode_%.tsv: $(TRIAL)/4_route.odb $(TRIAL_DIR)/port_groups.tcl $(TRIAL_DIR)/top_timing.tcl
	TRIAL_CORNER=$(firstword $(subst _, ,$*)) TRIAL_MODE=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) TRIAL_REPORT=$@ \
	  $(call layout_step,$(TRIAL_DIR)/top_timing.tcl,$(TRIAL)/logs/top_timing_$*.log)

$(TRIAL)/reports/block_ports_%.tsv: $(TRIAL_DEF) $(TRIAL_DIR)/port_groups.tcl $(TRIAL_DIR)/block_timing.tcl
	@mkdir -p $(@D)
	TRIAL_CORNER=$* TRIAL_MODES='$(TRIAL_MODES)' TRIAL_REPORT=$@ TRIAL_DEF=$(TRIAL_DEF) TRIAL_SPEF=$(TRIAL_SPEF) \
	  $(call layout_step,$(TRIAL_DIR)/block_timing.tcl,$(TRIAL)/logs/block_timing_$*.log)

trial-image: $(TRIAL)/4_route.def
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TRIAL)/4_route.def LAYOUT_IMAGE=$(TRIAL)/trial_full.png \
	  $(OPENROAD) -no_init -exit $(TRIAL_DIR)/image.tcl > $(TRIAL)/logs/image.log 2>&1 \
	  || { tail -n 20 $(TRIAL)/logs/image.log; exit 1; }
	$(CONVERT) $(TRIAL)/trial_full.png -resize 800x -colors 64 runs/images/placement_trial$(IMAGE_SUFFIX).png
