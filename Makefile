# Volute-RTX build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all cases model-test bench-rtx bench-lane mutants early ci signoff clean help

all: lane-place top-place

help:
	@echo "cases        regenerate tests/cases from the reference model"
	@echo "model-test   run the reference model's self-test"
	@echo "bench-rtx    signoff lock, design and bench checks of the top"
	@echo "bench-lane   signoff lock, design and bench checks of the lane"
	@echo "lane-place   lane flow through placement (flow/lane/lane.mk)"
	@echo "top-place    top flow through placement (flow/top/top.mk)"
	@echo "ci           what CI runs"
	@echo "signoff      whole sign-off of both levels"

# Reference model and test inputs
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) -m model.selftest

# Function checks by signoff
bench-rtx:
	$(SIGNOFF) run signoff/volute_rtx.toml --only lock,design,bench --out $(BUILD)/signoff-only/rtx-bench

bench-lane:
	$(SIGNOFF) run signoff/volute_lane.toml --only lock,design,bench --out $(BUILD)/signoff-only/lane-bench

mutants:
	$(SIGNOFF) run signoff/volute_rtx.toml --only mutants --out $(BUILD)/signoff-only/rtx-mutants

-include flow/lane/lane.mk
-include flow/top/top.mk
-include flow/signoff_sim.mk
-include flow/signoff.mk

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
