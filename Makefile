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

clean:
	rm -rf $(BUILD)/*
