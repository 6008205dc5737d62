# scan shift simulation on a netlist, and four-state reset simulation of the RTL
PYTHON ?= python3
SCAN_BUILD := build/scan
SCAN_ODB ?= $(PLACED_ODB)
SCAN_NETLIST ?= $(SCAN_BUILD)/placed.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_CUT_CHAIN ?= 3

.PHONY: scan-check scan-check-negative four-state four-state-negative

$(SCAN_BUILD)/placed.v: $(SCAN_ODB)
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
