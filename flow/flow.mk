# physical flow through placement; ORFS runs out of tree with its work folders under build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
FLOW_VARIANT ?= base
FLOW_CORES := 6
ROUTE_CORES := 14
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ettringite_bin/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/ettringite_bin/$(FLOW_VARIANT)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# DFFHQx4 has no scan twin, so flops map to DFFHQN. RVT is loaded only for the clock gate
# that the RTL instantiates and for the port driver of the constraints: mapping and repair
# keep to LVT and SLVT. The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line.
# Every call first dates the tracked files by their last commit (scripts/restamp.py), so that a
# kept build folder is reused by a new checkout and a stage is redone only when the content of
# an input changed.
# Results older than a hook script, the configuration or the constraints are then removed
# (scripts/stale_stages.py), since the flow itself does not follow those inputs.
RESTAMP = $(PYTHON) scripts/restamp.py && $(PYTHON) scripts/stale_stages.py $(FLOW_RESULTS)
ORFS = $(RESTAMP) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: synth floorplan place cts grt route finish eco eco-vt views views-commit pin-table-negative floorplan-check placed-checks vt-share flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

# detailed routing takes most of the run, and its memory did not grow with the thread count,
# so it has the cores to itself
route: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

finish: route
	$(ORFS) finish

# Post-route repair on the routed database, as a variant of its own whose 6_1_fill.odb
# takes the place of the fill step's. The final report and the GDS are then made from it, so
# the routed variant itself needs no final report or GDS.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/ettringite_bin/$(ECO_VARIANT)
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))

# The stage is redone when the routed database or one of the stage's own inputs is newer than
# its GDS.
ECO_INPUTS := flow/eco.tcl flow/eco_round.tcl flow/final_report.tcl flow/config.mk flow/global_route_setup.tcl $(wildcard constraints/*.sdc)

eco: route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds FLOW_VARIANT=$(FLOW_VARIANT)

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(ECO_INPUTS)
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/ettringite_bin/$(ECO_VARIANT) $(FLOW_WORK)/reports/asap7/ettringite_bin/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	  $(FLOW_RESULTS)/outline.txt $(ECO_RESULTS)/
	# the chains as reordered after the clock tree (flow/scan_reorder.tcl)
	cp -p $(FLOW_RESULTS)/4_scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp -p $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	test -s $@

# Last setup repair on the ECO's routed layout by flavour swaps that need no routing
# (flow/eco_vt.tcl), as a variant of its own whose 6_1_fill.odb feeds the final report and GDS.
# Its final layout is the one that the sign-off and the views read.
VT_VARIANT := $(FLOW_VARIANT)_vt
VT_RESULTS := $(FLOW_WORK)/results/asap7/ettringite_bin/$(VT_VARIANT)
ORFS_VT = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(VT_VARIANT),$(ORFS))

eco-vt: eco
	$(MAKE) --no-print-directory $(VT_RESULTS)/6_final.gds FLOW_VARIANT=$(FLOW_VARIANT)

$(VT_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds flow/eco_vt.tcl flow/final_report.tcl flow/config.mk $(wildcard constraints/*.sdc)
	rm -rf $(VT_RESULTS) $(FLOW_WORK)/logs/asap7/ettringite_bin/$(VT_VARIANT) $(FLOW_WORK)/reports/asap7/ettringite_bin/$(VT_VARIANT)
	mkdir -p $(VT_RESULTS)
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/outline.txt $(ECO_RESULTS)/scan_chains.txt $(VT_RESULTS)/
	cp -p $(ECO_RESULTS)/6_final.odb $(VT_RESULTS)/eco_in.odb
	cp -p $(ECO_RESULTS)/6_final.sdc $(VT_RESULTS)/eco_in.sdc
	cp -p $(ECO_RESULTS)/6_final.spef $(VT_RESULTS)/eco_in.spef
	cp -p $(ECO_RESULTS)/6_final.sdc $(VT_RESULTS)/6_1_fill.sdc
	cp -p $(ECO_RESULTS)/6_final.sdc $(VT_RESULTS)/5_route.sdc
	$(ORFS_VT) NUM_CORES=$(FLOW_CORES) run RUN_SCRIPT=$(abspath flow/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco_vt
	test -s $(VT_RESULTS)/6_1_fill.odb
	$(ORFS_VT) do-6_final.sdc do-6_report do-gds
	test -s $@

# hand-off views of the final layout (the flavour-swap stage's): late and early Liberty at SS,
# TT and FF, with the abstract LEF, netlist, SDC, SPEF, GDS and pin table
# The corners run side by side, each in a session of its own, because a session with several
# corners loaded gave the fast view the slow delays.
VIEWS_DIR ?= $(abspath build/views/$(VT_VARIANT))
VIEWS_ODB ?= $(VT_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(VT_RESULTS)/6_final.spef
VIEWS_GDS ?= $(VT_RESULTS)/6_final.gds
VIEWS_FILES := ettringite_bin.lef ettringite_bin_SS.lib ettringite_bin_TT.lib ettringite_bin_FF.lib \
	ettringite_bin_SS_min.lib ettringite_bin_TT_min.lib ettringite_bin_FF_min.lib ettringite_bin_pins.txt

views:
	@mkdir -p $(VIEWS_DIR)/log; pids=; status=0; \
	for corner in SS TT FF; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_GDS=$(VIEWS_GDS) \
	    nice openroad -no_init -exit -threads 3 flow/views.tcl > $(VIEWS_DIR)/log/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	set -- $$pids; \
	for corner in SS TT FF; do \
	  wait $$1; result=$$?; shift; \
	  if [ $$result -ne 0 ]; then echo "FAIL views at $$corner, see $(VIEWS_DIR)/log/$$corner.log"; status=1; fi; \
	done; \
	VIEWS_ODB=$(VIEWS_ODB) PIN_TABLE=$(VIEWS_DIR)/ettringite_bin_pins.txt \
	  openroad -no_init -exit -threads 1 flow/pin_table.tcl > $(VIEWS_DIR)/log/pins.log 2>&1 || \
	  { echo "FAIL pin table, see $(VIEWS_DIR)/log/pins.log"; status=1; }; \
	ls -l $(VIEWS_DIR); exit $$status

# Passes only when the pin table refuses a copy of the layout with one pass-through output
# moved off its input's x.
PIN_TABLE_NEGATIVE := build/pin_table_negative
pin-table-negative:
	@mkdir -p $(PIN_TABLE_NEGATIVE)
	@VIEWS_ODB=$(VIEWS_ODB) MOVED_ODB=$(PIN_TABLE_NEGATIVE)/moved.odb \
	  openroad -no_init -exit -threads 1 scripts/pin_table_moved.tcl > $(PIN_TABLE_NEGATIVE)/moved.log 2>&1 || \
	  { echo "FAIL the moved copy was not written, see $(PIN_TABLE_NEGATIVE)/moved.log"; exit 1; }
	@if VIEWS_ODB=$(PIN_TABLE_NEGATIVE)/moved.odb PIN_TABLE=$(PIN_TABLE_NEGATIVE)/pins.txt \
	  openroad -no_init -exit -threads 1 flow/pin_table.tcl > $(PIN_TABLE_NEGATIVE)/pins.log 2>&1; then \
	  echo "PIN TABLE NEGATIVE FAIL: the table was written with l2_return_out[0] moved"; exit 1; \
	elif grep -q 'pin table: l2_return_in\[0\] at .*, l2_return_out\[0\] at' $(PIN_TABLE_NEGATIVE)/pins.log; then \
	  grep 'pin table: l2_return_in\[0\]' $(PIN_TABLE_NEGATIVE)/pins.log; \
	  echo "PIN TABLE NEGATIVE PASS: the moved pin stops the pin table"; \
	else \
	  echo "PIN TABLE NEGATIVE FAIL: the pin table stopped for another reason, see $(PIN_TABLE_NEGATIVE)/pins.log"; exit 1; \
	fi

# copies the built views that the repository keeps into views/, for a commit
views-commit:
	@for file in $(VIEWS_FILES); do test -s $(VIEWS_DIR)/$$file || { echo "FAIL $(VIEWS_DIR)/$$file is missing"; exit 1; }; done
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) views/

floorplan-check: place
	openroad -python -exit scripts/check_floorplan.py $(PLACED_ODB)

vt-share: place
	openroad -python -exit scripts/vt_share.py $(PLACED_ODB)

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/ettringite_bin/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/ettringite_bin/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/ettringite_bin/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/ettringite_bin/$(FLOW_VARIANT)

# unconstrained endpoints, names that match nothing, illegal placement and floating supplies
# The four sessions run side by side on one thread each. Their output is held back and printed
# in a fixed order once every session has ended, and every session that fails is named.
placed-checks: place
	@console=$$(mktemp -d); pids=; status=0; \
	for session in layout flow func shift; do \
	  rm -f $(FLOW_LOGS)/3_checks_$$session.log; \
	  $(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(abspath scripts/placed_checks.tcl) RUN_LOG_NAME_STEM=3_checks_$$session \
	    CHECK_MODE=$$session >$$console/$$session 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	set -- $$pids; \
	for session in layout flow func shift; do \
	  wait $$1; result=$$?; shift; \
	  cat $$console/$$session; \
	  if [ $$result -ne 0 ]; then echo "FAIL placed checks in session $$session, exit status $$result"; status=1; fi; \
	  if [ $$session != layout ]; then \
	    grep -E "\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_LOGS)/3_checks_$$session.log; found=$$?; \
	    if [ $$found -eq 0 ]; then echo "FAIL constraints name objects that do not exist in mode $$session"; status=1; fi; \
	    if [ $$found -gt 1 ]; then echo "FAIL no log of the placed checks in mode $$session"; status=1; fi; \
	  fi; \
	done; \
	rm -rf $$console; exit $$status
