ECO_SRC := $(BUILD)/eco/src
ECO_CASES := dfe_reset clock_switch register_writes

# ECO_RTL_PATCH set empty keeps release 1.1's RTL under the patched bench
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_PATCHES = $(ECO_RTL_PATCH) eco/tb.patch eco/model.patch eco/cases.patch
ECO_INPUTS = $(sort $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*')) \
  $(ECO_PATCHES) eco/sources.mk

.PHONY: eco-sources FORCE

eco-sources: $(ECO_SRC)/inputs.sha

# rewritten only when the content of an input or the choice of RTL patch changes
$(BUILD)/eco/stamps/sources.sha: FORCE
	@mkdir -p $(@D)
	@{ echo 'ECO_RTL_PATCH=$(ECO_RTL_PATCH)'; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The new cases come from the patched model, and its self-test then checks that every case of
# release 1.1 comes out byte for byte as it is kept.
$(ECO_SRC)/inputs.sha: $(BUILD)/eco/stamps/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC)/model -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 -s --batch --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch \
	    || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.make_cases $(ECO_CASES)
	cd $(ECO_SRC) && $(PYTHON) -m model.selftest
	cp $< $@
