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
include scripts/power.mk
include scripts/column.mk
include scripts/views.mk

.PHONY: help lint bench mutants early floorplan-check ci signoff record clean

help:
	@echo "targets: lint cases cases-check model bench mutants synth floorplan place cts grt route finish early"
	@echo "         floorplan-check placed-checks scan-check four-state snapshot-hold clock-report power-sources drc-map ci signoff record"
	@echo "         eco views views-check column-timing"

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

# the flow to GDS, every sign-off group and the project's own checks on the final layout
signoff:
	FLOW_VARIANT=$(FLOW_VARIANT) bash scripts/signoff_steps.sh

# renews runs/signoff.csv from a whole run
record:
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) -j 8 --record

clean:
	rm -rf $(BUILD)/*
