# physical flow through placement; ORFS runs out of tree with its work folders under build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
FLOW_VARIANT ?= base
FLOW_CORES := 6
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ettringite_bin/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/ettringite_bin/$(FLOW_VARIANT)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# DFFHQx4 has no scan twin, so flops map to DFFHQN. RVT is loaded only for the clock gate
# that the RTL instantiates and for the port driver of the constraints: mapping and repair
# keep to LVT and SLVT. The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: synth floorplan place floorplan-check placed-checks vt-share flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

floorplan-check: place
	openroad -python -exit scripts/check_floorplan.py $(PLACED_ODB)

vt-share: place
	openroad -python -exit scripts/vt_share.py $(PLACED_ODB)

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/ettringite_bin/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/ettringite_bin/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/ettringite_bin/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/ettringite_bin/$(FLOW_VARIANT)

# unconstrained endpoints, names that match nothing, illegal placement and floating supplies
placed-checks: place
	@for mode in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/placed_checks.tcl) RUN_LOG_NAME_STEM=3_checks_$$mode CHECK_MODE=$$mode || exit 1; \
	  if grep -E "\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_LOGS)/3_checks_$$mode.log; then \
	    echo "FAIL constraints name objects that do not exist in mode $$mode"; exit 1; fi; \
	done
