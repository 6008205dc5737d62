# hand-off Liberty views against the routed timing, one session a corner
VIEWS_CHECK_BUILD := build/viewscheck
VIEWS_NEGATIVE_CORNER := TT

VIEWS_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEW_CORNER=$$corner \
	VIEWS_FIGURES=$(VIEWS_CHECK_BUILD)/$$corner.figures \
	nice openroad -no_init -exit -threads 3 scripts/views_check.tcl > $(VIEWS_CHECK_BUILD)/$$corner.log 2>&1

.PHONY: views-check views-check-negative

# the three timing sessions run side by side, and the views are compared once all have ended
views-check:
	mkdir -p $(VIEWS_CHECK_BUILD)
	@pids=; for corner in SS TT FF; do \
	  rm -f $(VIEWS_CHECK_BUILD)/$$corner.figures; \
	  $(VIEWS_SESSION) & pids="$$pids $$!"; \
	done; \
	set -- $$pids; status=0; \
	for corner in SS TT FF; do \
	  wait $$1 || { echo "FAIL timing session at $$corner, see $(VIEWS_CHECK_BUILD)/$$corner.log"; status=1; }; shift; \
	  $(PYTHON) scripts/views_check.py --view $(VIEWS_DIR)/ettringite_bin_$$corner.lib \
	    --early-view $(VIEWS_DIR)/ettringite_bin_$${corner}_min.lib \
	    --figures $(VIEWS_CHECK_BUILD)/$$corner.figures --listing $(VIEWS_CHECK_BUILD)/$$corner.txt || status=1; \
	done; exit $$status

# Passes only when copies of the views with one setup arc and one output transition of the
# late view and one clock-to-output arc of the early view shifted by 15 ps each fail on that
# arc alone, and when the check fails without an early view.
views-check-negative:
	mkdir -p $(VIEWS_CHECK_BUILD)/negative
	@corner=$(VIEWS_NEGATIVE_CORNER); rm -f $(VIEWS_CHECK_BUILD)/$$corner.figures; \
	$(VIEWS_SESSION) || { echo "FAIL timing session at $$corner, see $(VIEWS_CHECK_BUILD)/$$corner.log"; exit 1; }; \
	$(PYTHON) scripts/views_check.py --view $(VIEWS_DIR)/ettringite_bin_$$corner.lib \
	  --early-view $(VIEWS_DIR)/ettringite_bin_$${corner}_min.lib \
	  --figures $(VIEWS_CHECK_BUILD)/$$corner.figures --listing $(VIEWS_CHECK_BUILD)/negative/$$corner.txt \
	  --negative $(VIEWS_CHECK_BUILD)/negative || exit 1; \
	if $(PYTHON) scripts/views_check.py --view $(VIEWS_DIR)/ettringite_bin_$$corner.lib \
	  --early-view $(VIEWS_CHECK_BUILD)/negative/absent_min.lib --figures $(VIEWS_CHECK_BUILD)/$$corner.figures; then \
	  echo "VIEW CHECK NEGATIVE FAIL: the check passed without an early view"; exit 1; \
	else \
	  echo "VIEW CHECK NEGATIVE PASS: the check fails without an early view"; \
	fi
