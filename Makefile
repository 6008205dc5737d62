SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
CONFIG := signoff/ettringite_bin.toml
BUILD := build

include model/model.mk
include model/cases.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/picture.mk

.PHONY: help lint bench mutants early floorplan-check ci clean

help:
	@echo "targets: lint cases cases-check model bench mutants synth floorplan place early floorplan-check ci"

# rtl lint
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module ettringite_bin \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  2>&1 | tee $(BUILD)/lint/verilator.log; test $${PIPESTATUS[0]} -eq 0

# sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf $(BUILD)/*
