# metal-only ECO on a copy of the routed database, included by the Makefile
# An edit script connects spare cells, the nets that only lost pins keep their wire less the
# branches to those pins, and the other touched nets are routed alone, with every other wire held,
# and spliced in. No cell is added, moved or resized. ECO_EDIT names the edit script and ECO its
# folder; the what-if compare on release 2.0's spares is the one at hand, and it is never released.
ECO_EDIT ?= eco/whatif_compare.tcl
ECO ?= $(BUILD)/whatif
# Six of the prefix registers' QN nets carry wire on M6 and M7 in release 2.0, which a range up
# to M5 would lose, so the touched nets are routed on M2 to M7 and only V7 to M9 are held.
ECO_SIGNAL_LAYERS := M2-M7
ECO_HELD_LAYERS := V7 M8 V8 M9
ECO_THREADS := 8
TECH_LEF = $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)

.PHONY: eco eco-gds eco-check-route eco-masks whatif-eco

eco: $(ECO)/final.odb $(ECO)/final.v
eco-gds: $(ECO)/final.gds

$(ECO)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo 'BUTTERFLY_UNITS=$(BUTTERFLY_UNITS) $(ECO_SIGNAL_LAYERS) $(ECO_THREADS) $(ECO_EDIT)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/stamps/edit.sha: $(FLOW)/final.odb $(FLOW)/scan_chains.txt $(ECO_EDIT) eco/edit.tcl
$(ECO)/stamps/route.sha: $(ECO)/edited.def eco/trim_def.py eco/route_touched.tcl eco/splice_def.py \
  eco/compare_wiring.py flow/settings.tcl
$(ECO)/stamps/report.sha: $(ECO)/final.odb eco/report.tcl $(FLOW_CONSTRAINTS) $(POST_SDC_FILES) $(POST_COMMON)
$(ECO)/stamps/gds.sha: $(ECO)/final.def flow/merge_gds.py

# the netlist edit
$(ECO)/edited.def: $(ECO)/stamps/edit.sha
	@mkdir -p $(ECO)/logs $(ECO)/reports
	ECO_START_DB=$(FLOW)/final.odb ECO_START_CHAINS=$(FLOW)/scan_chains.txt ECO_OUT=$(ECO) \
	  ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) $(call layout_step,$(ECO_EDIT),$(ECO)/logs/1_edit.log)
	@grep '^eco_edit' $(ECO)/logs/1_edit.log

# trim, route and splice, then the database read back from the spliced DEF
$(ECO)/final.def: $(ECO)/stamps/route.sha
	@mkdir -p $(ECO)/reports $(ECO)/route
	$(PYTHON) eco/trim_def.py $(ECO)/edited.def $(ECO)/trimmed_nets.txt $(ECO)/pins_lost.txt \
	  $(ECO)/pins_kept.txt $(TECH_LEF) $(ECO)/trimmed.def --report $(ECO)/reports/2_trim.txt > /dev/null
	ECO_DEF=$(ECO)/trimmed.def ECO_NETS=$(ECO)/routed_nets.txt ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) \
	  ECO_OUT=$(ECO)/route ECO_THREADS=$(ECO_THREADS) $(call layout_step,eco/route_touched.tcl,$(ECO)/logs/2_route.log)
	@tail -n 1 $(ECO)/logs/2_route.log
	$(PYTHON) eco/splice_def.py --edited $(ECO)/trimmed.def --routing $(ECO)/route/touched_routing.def \
	  --nets $(ECO)/routed_nets.txt --output $(ECO)/spliced.def
	cat $(ECO)/routed_nets.txt $(ECO)/trimmed_nets.txt > $(ECO)/changed_nets.txt
	$(PYTHON) eco/compare_wiring.py --before $(FLOW)/final.def --after $(ECO)/spliced.def \
	  --nets $(ECO)/changed_nets.txt --lef $(TECH_LEF) --held $(ECO_HELD_LAYERS) --report $(ECO)/reports/2_masks.txt
	mv $(ECO)/spliced.def $@

$(ECO)/final.odb: $(ECO)/final.def
	ECO_READ_BACK=$(ECO)/final.def ECO_OUT=$(ECO) $(call layout_step,eco/route_touched.tcl,$(ECO)/logs/3_read_back.log)

# timing on extracted wires, the netlist and the SPEF
$(ECO)/final.v $(ECO)/final.spef: $(ECO)/stamps/report.sha
	FLOW_RESULTS=$(ECO) FLOW_SDC='$(POST_SDC)' \
	  ECO_ROUTER_VIOLATIONS=$$(sed -n 's/^router violations //p' $(ECO)/route/route_summary.txt) \
	  $(call layout_step,eco/report.tcl,$(ECO)/logs/4_report.log)
	@cat $(ECO)/reports/8_eco_summary.txt $(ECO)/reports/8_eco_timing.txt

$(ECO)/final.gds: $(ECO)/stamps/gds.sha
	$(KLAYOUT_PYTHON) flow/merge_gds.py $(ECO)/final.def $@ > $(ECO)/logs/5_gds.log 2>&1 \
	  || { tail -n 20 $(ECO)/logs/5_gds.log; exit 1; }
	@tail -n 1 $(ECO)/logs/5_gds.log

# the ECO's routed timing: overflow, router violations and negative slack fail it
eco-check-route: $(ECO)/final.v
	$(PYTHON) scripts/check_route.py --summary $(ECO)/reports/8_eco_summary.txt \
	  --timing $(ECO)/reports/8_eco_timing.txt --pending tb/pending

# The masks by merged geometry: M1 is drawn again only inside the cells' pins, and V7 to M9 are
# held, so those must be the routed layout's.
ECO_SAME_MASKS := M1 V7 M8 V8 M9
eco-masks: $(ECO)/final.gds $(FLOW)/final.gds
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(FLOW)/final.gds $(ECO)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --same $(ECO_SAME_MASKS) | tee $(ECO)/reports/masks_gds.txt

whatif-eco: eco eco-check-route
