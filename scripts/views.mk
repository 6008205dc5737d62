# hand-off Liberty views against the routed timing, one session a corner
VIEWS_ODB ?= $(VT_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(VT_RESULTS)/6_final.spef
VIEWS_DIR ?= $(abspath build/views/$(VT_VARIANT))
VIEWS_CHECK_BUILD := build/viewscheck
VIEWS_NEGATIVE_CORNER := TT

VIEWS_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEW_CORNER=$$corner \
	VIEWS_FIGURES=$(VIEWS_CHECK_BUILD)/$$corner.figures \
	openroad -no_init -exit -threads 3 scripts/views_check.tcl > $(VIEWS_CHECK_BUILD)/$$corner.log 2>&1

.PHONY: views-check views-check-negative

views-check:
	mkdir -p $(VIEWS_CHECK_BUILD)
	@status=0; for corner in SS TT FF; do \
	  rm -f $(VIEWS_CHECK_BUILD)/$$corner.figures; \
	  $(VIEWS_SESSION) || { echo "FAIL timing session at $$corner, see $(VIEWS_CHECK_BUILD)/$$corner.log"; status=1; }; \
	  $(PYTHON) scripts/views_check.py --view $(VIEWS_DIR)/ettringite_bin_$$corner.lib \
	    --figures $(VIEWS_CHECK_BUILD)/$$corner.figures --listing $(VIEWS_CHECK_BUILD)/$$corner.txt || status=1; \
	  echo; \
	done; exit $$status

# passes only when a copy of one view with one setup arc shifted by 15 ps fails on that arc alone
views-check-negative:
	mkdir -p $(VIEWS_CHECK_BUILD)/negative
	@corner=$(VIEWS_NEGATIVE_CORNER); rm -f $(VIEWS_CHECK_BUILD)/$$corner.figures; \
	$(VIEWS_SESSION) || { echo "FAIL timing session at $$corner, see $(VIEWS_CHECK_BUILD)/$$corner.log"; exit 1; }; \
	$(PYTHON) scripts/views_check.py --view $(VIEWS_DIR)/ettringite_bin_$$corner.lib \
	  --figures $(VIEWS_CHECK_BUILD)/$$corner.figures --listing $(VIEWS_CHECK_BUILD)/negative/$$corner.txt \
	  --negative $(VIEWS_CHECK_BUILD)/negative/ettringite_bin_$$corner.lib
