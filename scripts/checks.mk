# scan shift simulation on a netlist, and four-state reset simulation of the RTL
PYTHON ?= python3
SCAN_BUILD := build/scan
SCAN_ODB ?= $(PLACED_ODB)
SCAN_NETLIST ?= $(SCAN_BUILD)/placed.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_CUT_CHAIN ?= 3

.PHONY: place-global place-resized scan-check-resized scan-check-placed scan-check scan-check-negative four-state four-state-negative snapshot-hold snapshot-hold-negative bench-slow-clocks clock-report

$(SCAN_NETLIST): $(SCAN_ODB)
	mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$@ openroad -no_init -exit -threads 1 scripts/scan_shift_check.tcl

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_BUILD)/shift

# CI simulates the shift on the resized database while detailed placement runs, which leaves the
# netlist as it is. The placed netlist and chain map are then compared with the ones simulated,
# and only when either differs is the placed netlist simulated again.
SCAN_RESIZED_ODB := $(FLOW_RESULTS)/3_4_place_resized.odb
SCAN_RESIZED := $(SCAN_BUILD)/resized

place-global:
	$(ORFS) 3_3_place_gp

place-resized:
	$(ORFS) 3_4_place_resized

scan-check-resized: $(SCAN_RESIZED_ODB) $(SCAN_CHAINS)
	rm -rf $(SCAN_RESIZED)
	mkdir -p $(SCAN_RESIZED)
	cp $(SCAN_CHAINS) $(SCAN_RESIZED)/scan_chains.txt
	SCAN_ODB=$(SCAN_RESIZED_ODB) SCAN_NETLIST=$(SCAN_RESIZED)/netlist.v openroad -no_init -exit -threads 1 scripts/scan_shift_check.tcl
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_RESIZED)/netlist.v --chains $(SCAN_RESIZED)/scan_chains.txt \
	  --work $(SCAN_RESIZED)/shift 2>&1 | tee $(SCAN_RESIZED)/shift.log; test $${PIPESTATUS[0]} -eq 0

scan-check-placed: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@if cmp $(SCAN_NETLIST) $(SCAN_RESIZED)/netlist.v && cmp $(SCAN_CHAINS) $(SCAN_RESIZED)/scan_chains.txt; then \
	  echo "scan shift: the placed netlist and chain map are those simulated after resizing"; \
	  tail -n 1 $(SCAN_RESIZED)/shift.log; \
	  tail -n 1 $(SCAN_RESIZED)/shift.log | grep -qx "scan shift: PASS" || { echo "FAIL the shift on the resized netlist did not pass"; exit 1; }; \
	else \
	  echo "scan shift: the placed netlist or chain map differs from the resized one, simulated again"; \
	  $(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_BUILD)/shift_placed; \
	fi

# passes only when a copy with one SI of chain SCAN_CUT_CHAIN disconnected fails on that chain alone
scan-check-negative: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_BUILD)/shift_negative \
	  --cut-chain $(SCAN_CUT_CHAIN)

four-state:
	$(PYTHON) scripts/four_state_reset.py --work $(SCAN_BUILD)/four_state

# passes only when a copy of the AXI master without the reset of its address valid fails
four-state-negative:
	$(PYTHON) scripts/four_state_reset.py --negative --work $(SCAN_BUILD)/four_state

# every run of the function bench with a checker bound into status_sync, which the sign-off bench may not reach
snapshot-hold:
	$(PYTHON) scripts/snapshot_hold.py --work $(BUILD)/snapshot_hold

# the same with both clocks near 10 ns
bench-slow-clocks:
	$(PYTHON) scripts/snapshot_hold.py --slow-clocks --work $(BUILD)/bench_slow_clocks

# passes only when a copy of status_sync that loads its snapshot during a core reset fails the checker
snapshot-hold-negative:
	$(PYTHON) scripts/snapshot_hold.py --negative --work $(BUILD)/snapshot_hold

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
