# scan shift simulation on a netlist, and four-state reset simulation of the RTL
PYTHON ?= python3
SCAN_BUILD := build/scan
SCAN_ODB ?= $(PLACED_ODB)
SCAN_NETLIST ?= $(SCAN_BUILD)/placed.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_CUT_CHAIN ?= 3

.PHONY: scan-check scan-check-negative four-state four-state-negative clock-report

$(SCAN_NETLIST): $(SCAN_ODB)
	mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$@ openroad -no_init -exit -threads 1 scripts/scan_shift_check.tcl

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_BUILD)/shift

# passes only when a copy with one SI of chain SCAN_CUT_CHAIN disconnected fails on that chain alone
scan-check-negative: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_BUILD)/shift_negative \
	  --cut-chain $(SCAN_CUT_CHAIN)

four-state:
	$(PYTHON) scripts/four_state_reset.py --work $(SCAN_BUILD)/four_state

# passes only when a copy of the AXI master without the reset of its address valid fails
four-state-negative:
	$(PYTHON) scripts/four_state_reset.py --negative --work $(SCAN_BUILD)/four_state

# clock insertion, skew and clock-pin slew at each corner, one session a corner
CLOCK_BUILD := build/clock
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef

clock-report:
	mkdir -p $(CLOCK_BUILD)
	@status=0; for corner in SS TT FF; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_BUILD)/$$corner.txt \
	    openroad -no_init -exit -threads 4 scripts/clock_tree_report.tcl > $(CLOCK_BUILD)/$$corner.log 2>&1 || status=1; \
	  cat $(CLOCK_BUILD)/$$corner.txt 2>/dev/null || { echo "FAIL no clock report at $$corner"; status=1; }; \
	done; exit $$status
