# four-high column of the committed hand-off views, one sta session a corner
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
COLUMN_VIEWS ?= $(abspath views)
COLUMN_CONSTRAINTS := $(abspath constraints/ettringite_bin.sdc)
COLUMN_BUILD := build/column
COLUMN_NEGATIVE := $(COLUMN_BUILD)/negative
COLUMN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
COLUMN_SKEW ?= 20
# The instances stand 259.2 um apart, three bump rows of the power feed, so the channel between
# two dies is 36.612 um (integration notes, section Outline and stacking).
COLUMN_CHANNEL ?= 36.612

.PHONY: column-timing column-timing-negative

# corner, views, output folder, channel length in um
column_session = mkdir -p $(3) && rm -f $(3)/$(1).txt $(3)/$(1).rc $(3)/$(1).log && \
	{ COLUMN_CORNER=$(1) VIEWS_DIR=$(2) COLUMN_CONSTRAINTS=$(COLUMN_CONSTRAINTS) COLUMN_WORK=$(3)/$(1) COLUMN_REPORT=$(3)/$(1).txt \
	  COLUMN_SKEW=$(COLUMN_SKEW) COLUMN_CHANNEL=$(4) PLATFORM_DIR=$(COLUMN_PLATFORM) \
	  sta -no_init -no_splash -threads 1 -exit scripts/column_timing.tcl > $(3)/$(1).log 2>&1; \
	  echo $$? > $(3)/$(1).rc; }

column-timing:
	@for corner in SS TT FF; do \
	  $(call column_session,$$corner,$(COLUMN_VIEWS),$(COLUMN_BUILD),$(COLUMN_CHANNEL)); \
	done
	@$(PYTHON) scripts/column_timing.py judge $(COLUMN_BUILD) SS TT FF

# passes only when each bad input fails the check for its own reason
column-timing-negative:
	@rm -rf $(COLUMN_NEGATIVE)
	@$(PYTHON) scripts/column_timing.py derive --views $(COLUMN_VIEWS) --out $(COLUMN_NEGATIVE)/slow_views \
	  --corner SS --scale 2
	@$(call column_session,SS,$(abspath $(COLUMN_NEGATIVE)/slow_views),$(COLUMN_NEGATIVE)/slow,$(COLUMN_CHANNEL))
	@$(PYTHON) scripts/column_timing.py expect $(COLUMN_NEGATIVE)/slow SS setup
	@$(PYTHON) scripts/column_timing.py derive --views $(COLUMN_VIEWS) --out $(COLUMN_NEGATIVE)/fast_views \
	  --corner FF --scale 0.25 --early
	@$(call column_session,FF,$(abspath $(COLUMN_NEGATIVE)/fast_views),$(COLUMN_NEGATIVE)/fast,$(COLUMN_CHANNEL))
	@$(PYTHON) scripts/column_timing.py expect $(COLUMN_NEGATIVE)/fast FF hold
	@$(call column_session,SS,$(COLUMN_VIEWS),$(COLUMN_NEGATIVE)/channel,500)
	@$(PYTHON) scripts/column_timing.py expect $(COLUMN_NEGATIVE)/channel SS setup
	@$(PYTHON) scripts/column_timing.py derive --views $(COLUMN_VIEWS) --out $(COLUMN_NEGATIVE)/no_abstract_views \
	  --omit ettringite_bin.lef
	@$(call column_session,TT,$(abspath $(COLUMN_NEGATIVE)/no_abstract_views),$(COLUMN_NEGATIVE)/no_abstract,$(COLUMN_CHANNEL))
	@$(PYTHON) scripts/column_timing.py expect $(COLUMN_NEGATIVE)/no_abstract TT missing-view
	@$(PYTHON) scripts/column_timing.py derive --views $(COLUMN_VIEWS) --out $(COLUMN_NEGATIVE)/no_early_views \
	  --omit ettringite_bin_TT_min.lib
	@$(call column_session,TT,$(abspath $(COLUMN_NEGATIVE)/no_early_views),$(COLUMN_NEGATIVE)/no_early,$(COLUMN_CHANNEL))
	@$(PYTHON) scripts/column_timing.py expect $(COLUMN_NEGATIVE)/no_early TT missing-view
